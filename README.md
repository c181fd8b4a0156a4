# Encaustic-DBF

Encaustic-DBF is the VVC in-loop deblocking filter of a production decoder for
one 8K stream, 4:4:4 or 4:2:2 at 10 bits. It takes reconstructed samples and
per-4x4 coding parameters one 64x64 CTU at a time, filters every vertical and
then every horizontal edge as ITU-T H.266 section 8.8.3 specifies, and passes
the filtered samples to the SAO/ALF stage. It is one flat block, `dbf`, in
ASAP7 at 1.05 GHz (952 ps), with 22 SRAM macros, and sustains one CTU per
1,024 cycles in either format.

![Floorplan of dbf with its macros, power grid and scan flip-flops](doc/images/floorplan.png)

The picture is the floorplan database after the scan swap
(`build/flow/2_4_scan_swap.odb`), drawn by `flow/scripts/save_image.tcl`: the
22 macros in two tiers facing the central channel, inputs on the west edge,
outputs on the east edge, clock, reset, register port and scan on the north
edge. No placed picture exists yet.

The block is not signed off. The RTL and its bench are complete and every
bench run passes against the reference model. The layout has reached the
floorplan with its power grid and scan flip-flops; global placement of the
185,000-cell netlist has not finished in a run yet. What is closed and what
is open is listed below, with the figures of the runs named there.

## Targets and results

The figures below come from the runs named in the last column, made on this
commit's RTL and flow (sign-off command `signoff` 1.6d).

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Throughput, 4:4:4 | at most 1,024 cycles per CTU | 1,024.0 | met | `signoff run --only bench`, run `workload` |
| Throughput, 4:2:2 | at most 1,024 cycles per CTU | 1,024.0 | met | same, run `throughput_422` |
| Bank access latency | at most 4 cycles | 4 | met in simulation; timing not yet run | same, run `workload` (BANK_LATENCY register) |
| Bench against the model | every run passes | 14 of 14 items | met | `signoff run --only lock,design,bench` |
| Constraints and taps | sdc, constrained, exceptions, taps | pass | met (early, ideal clocks) | `signoff run --early build/flow/2_4_scan_swap.odb` |
| Throughput with one chroma lane, dense 4:4:4 | at most 1,024 cycles per CTU | 2,048 per window with chroma edges on every unit row | open | `tb/unit/run_horizontal.sh`, dense window |
| Cell count | about 48,000 (ceiling 144,000 in the size check) | 184,963 at CHROMA_LANES = 1 | open | `make synth`, `build/flow/reports/synth_units.rpt`; `runs/chroma_lanes.rst` |
| Outline | 1.6 : 1, cells at 50% of the free area | 421.6 x 263.5 um from the synthesized area | computed, not yet placed | `make floorplan`, `build/flow/reports/floorplan.rpt` |
| Clock 1.05 GHz at SS with OCV | WNS 0 (placement: within about 48 ps) | not measured | open | global placement has not finished |
| Hold at FF, skew, clock slew | as the limits give | not measured | open | needs the clock tree |
| Coverage | 90% of lines and branches | pass | met | `signoff run --only coverage` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 24 of 30, 18 of 20 | open (all-module bar) | `signoff run --only mutants`; survivors in the horizontal output, chroma map, chroma lane, line-buffer address, SRAM wrapper clock and sequencer need sharper tests |
| Static IR drop | at most 3% per rail | not measured | open | needs the routed database |
| Vt mix | SLVT at most 35% of cells | 23.3% at synthesis | met at synthesis | `build/flow/reports/synth_units.rpt` |
| DRC, LVS, antennas, GDS | clean | not run | open | needs routing |

Every open item stands in `signoff/pending` with its reason. CI runs the
model's self-checks, the unit benches, the sign-off bench with coverage and
mutants, and the flow from
synthesis through the floorplan, power grid and scan swap, with the early
sign-off run on that database. Global placement and the floorplan check
(`make place check-floorplan`) are not in CI, because global placement of this
netlist ran for over an hour on eight threads without finishing.

## Documents

- `doc/plan.rst`: the design specification (units, schedule, memories,
  clocking, reset, scan, floorplan, power grid).
- `doc/interface.rst`: ports, streams, registers and outcomes, full enough to
  verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each.
- `runs/`: the table of flow runs and a record of each run that decided
  something.

## Building and testing

The test command is

    bash .ci/run

which installs the Python packages the tests import and runs `make ci`: the
model's self-checks, the unit benches, `signoff run signoff/dbf.toml --only
lock,design,bench,coverage,mutants`, the flow through the scan swap, and `signoff run
signoff/dbf.toml --early` on that database.

Other targets: `make cases` regenerates `tests/cases/` from the model,
`make synth`, `make floorplan` and `make place` run the flow stages (each
stage is redone only when its inputs' content changes), and `make signoff`
runs the whole sign-off, which takes hours and runs outside CI.

The project needs the machine's tools: `signoff` (the sign-off command, whose
SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with read_slang, OpenSTA, Verilator 5, Icarus
Verilog and Python 3 with pytest. `build/` holds every result and is not
committed.
