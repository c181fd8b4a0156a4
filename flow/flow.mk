# ---------------------------------------------------------------------------
# flow.mk : synthesis, floorplan, power grid and placement of dbf
# ---------------------------------------------------------------------------

# Included by the top Makefile and run from the project's root.

# ===========================================================================
# Settings
# ===========================================================================

FLOW_BUILD    ?= build/flow
FLOW_CORES    ?= 8
# Detailed routing, in its stage and in the change stage, has a thread
# count of its own, pinned like FLOW_CORES since a result can depend on it.
# route_2 peaked at 47.6 GB on 12 threads on a congested global route,
# at the machine's limit; route_4, from a global route without overflow,
# peaked at 26.7 GB on 8 threads and took 3 h 11 min, route_6 29.8 GB on
# 12 threads. The routing stage runs alone on the machine's 15 cores, so
# fourteen threads shorten it and leave one core and room in the 48 GB.
ROUTE_CORES   ?= 14
FLOW_PYTHON   ?= python3
OPENROAD      ?= openroad
FLOW_HOME     ?= /opt/orfs/flow

DBF_TOP       ?= dbf
DBF_RTL_FILES ?= $(shell $(FLOW_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_VT       := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
FLOW_STAMPS    = $(FLOW_BUILD)/stamps
FLOW_REPORTS   = $(FLOW_BUILD)/reports
FLOW_LOGS      = $(FLOW_BUILD)/logs
FLOW_LIBERTY   = $(FLOW_BUILD)/liberty
FLOW_SCRIPTS   = flow/settings.tcl flow/scripts/common.tcl

PLACED_ODB     = $(FLOW_BUILD)/3_4_place_detail.odb
STITCHED_ODB   = $(FLOW_BUILD)/3_2_scan_stitch.odb
FUNC_SDC       = flow/constraints/dbf.sdc
SHIFT_SDC      = flow/constraints/dbf_shift.sdc

# The platform overwrites DONT_USE_CELLS unless it comes from the command
# line. DFFHQx4 has no scan twin, and the scan swap starts from DFFHQN.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: synth floorplan place-global place place-congestion ir-estimate check-floorplan flow-clean FORCE

synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_3_pdn.odb
place-global: $(STITCHED_ODB) $(FLOW_BUILD)/3_2_constraints.ok
place: $(PLACED_ODB) $(FLOW_BUILD)/3_2_constraints.ok

# ===========================================================================
# Content stamps
# ===========================================================================

# A stage reruns when the content of its inputs or settings changes, not
# their dates. The stamp is rewritten only when its list of hashes differs.
define content_stamp
$(FLOW_STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

# ===========================================================================
# OpenROAD stages
# ===========================================================================

FLOW_ENV = FLOW_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_VT='$(FLOW_VT)' \
           FLOW_LIBERTY=$(FLOW_LIBERTY) FLOW_REPORTS=$(FLOW_REPORTS) \
           FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC)

# A stage writes its database under a temporary name, so that a failed run
# leaves no result behind. The third argument, where given, is the thread
# count.
define run_stage
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	set -o pipefail; FLOW_INPUT=$(2) FLOW_OUTPUT=$@.part $(FLOW_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(or $(3),$(FLOW_CORES)) flow/scripts/$(1).tcl 2>&1 \
	  | tee $(FLOW_LOGS)/$(1).log
	mv $@.part $@
endef

# ===========================================================================
# Liberty
# ===========================================================================

# A clock gate held open passes no rising edge in OpenSTA, because the
# condition on its falling-only arc disables the default arc. The run-time
# copies drop that condition, as sign-off does.
SEQ_LIBERTY = $(foreach vt,$(FLOW_VT),$(FLOW_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SEQ_LIBERTY_FAST = $(foreach vt,$(FLOW_VT),$(FLOW_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

$(FLOW_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

# ===========================================================================
# Synthesis
# ===========================================================================

ORFS_WORK    = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/dbf/base
ORFS_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
               NUM_CORES=$(FLOW_CORES) DBF_ROOT=$(CURDIR) DBF_TOP=$(DBF_TOP) \
               DBF_RTL_FILES='$(abspath $(DBF_RTL_FILES))' DONT_USE_CELLS='$(SYNTH_DONT_USE)'

$(eval $(call content_stamp,synth,$(DBF_RTL_FILES) flow/config.mk $(FUNC_SDC),$(DBF_TOP) $(SYNTH_DONT_USE) $(FLOW_CORES)))

$(FLOW_BUILD)/1_synth.odb: $(FLOW_STAMPS)/synth $(SEQ_LIBERTY) flow/scripts/report_units.tcl
	rm -rf $(ORFS_WORK)
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	set -o pipefail; FLOW_INPUT=$(ORFS_RESULTS)/1_synth.odb $(FLOW_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/scripts/report_units.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/report_units.log
	cp $(ORFS_RESULTS)/1_synth.odb $@

# ===========================================================================
# Floorplan, taps and power grid
# ===========================================================================

$(eval $(call content_stamp,floorplan,$(FLOW_BUILD)/1_synth.odb $(FLOW_SCRIPTS) flow/scripts/floorplan.tcl $(FUNC_SDC) $(SEQ_LIBERTY)))
$(eval $(call content_stamp,tapcell,$(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_SCRIPTS) flow/scripts/tapcell.tcl))
$(eval $(call content_stamp,pdn,$(FLOW_BUILD)/2_2_tapcell.odb $(FLOW_SCRIPTS) flow/scripts/pdn.tcl))

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(call run_stage,floorplan,$(FLOW_BUILD)/1_synth.odb)

$(FLOW_BUILD)/2_2_tapcell.odb: $(FLOW_STAMPS)/tapcell
	$(call run_stage,tapcell,$(FLOW_BUILD)/2_1_floorplan.odb)

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_STAMPS)/pdn
	$(call run_stage,pdn,$(FLOW_BUILD)/2_2_tapcell.odb)

# ===========================================================================
# Scan swap and placement
# ===========================================================================

$(eval $(call content_stamp,scan_swap,$(FLOW_BUILD)/2_3_pdn.odb $(FLOW_SCRIPTS) flow/scripts/scan_swap.tcl))
$(eval $(call content_stamp,place_global,$(FLOW_BUILD)/2_4_scan_swap.odb $(FLOW_SCRIPTS) flow/scripts/place_global.tcl $(FUNC_SDC)))
$(eval $(call content_stamp,scan_stitch,$(FLOW_BUILD)/3_1_place_global.odb $(FLOW_SCRIPTS) flow/scripts/scan_stitch.tcl))
$(eval $(call content_stamp,constraints,$(FLOW_BUILD)/3_2_scan_stitch.odb $(FLOW_SCRIPTS) flow/scripts/check_mode.tcl $(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call content_stamp,resize,$(FLOW_BUILD)/3_2_scan_stitch.odb $(FLOW_SCRIPTS) flow/scripts/resize.tcl $(FUNC_SDC)))
$(eval $(call content_stamp,place_detail,$(FLOW_BUILD)/3_3_resize.odb $(FLOW_SCRIPTS) flow/scripts/place_detail.tcl $(FUNC_SDC)))

$(FLOW_BUILD)/2_4_scan_swap.odb: $(FLOW_STAMPS)/scan_swap
	$(call run_stage,scan_swap,$(FLOW_BUILD)/2_3_pdn.odb)

$(FLOW_BUILD)/3_1_place_global.odb: $(FLOW_STAMPS)/place_global
	$(call run_stage,place_global,$(FLOW_BUILD)/2_4_scan_swap.odb)

$(FLOW_BUILD)/3_2_scan_stitch.odb: $(FLOW_STAMPS)/scan_stitch
	$(call run_stage,scan_stitch,$(FLOW_BUILD)/3_1_place_global.odb)

# Both modes' constraints on the stitched netlist
$(FLOW_BUILD)/3_2_constraints.ok: $(FLOW_STAMPS)/constraints
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  FLOW_INPUT=$(FLOW_BUILD)/3_2_scan_stitch.odb FLOW_MODE_SDC=$$sdc $(FLOW_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/scripts/check_mode.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/check_mode_$$(basename $$sdc .sdc).log || exit 1; done
	touch $@

$(FLOW_BUILD)/3_3_resize.odb: $(FLOW_STAMPS)/resize
	$(call run_stage,resize,$(FLOW_BUILD)/3_2_scan_stitch.odb)

$(PLACED_ODB): $(FLOW_STAMPS)/place_detail
	$(call run_stage,place_detail,$(FLOW_BUILD)/3_3_resize.odb)

# ===========================================================================
# Clock tree
# ===========================================================================

CTS_ODB = $(FLOW_BUILD)/4_1_cts.odb

$(eval $(call content_stamp,cts,$(PLACED_ODB) $(FLOW_SCRIPTS) flow/scripts/cts.tcl flow/scripts/clock_balance.tcl $(FUNC_SDC) $(SEQ_LIBERTY_FAST)))

.PHONY: cts
cts: $(CTS_ODB)

$(CTS_ODB): $(FLOW_STAMPS)/cts $(SEQ_LIBERTY_FAST)
	$(call run_stage,cts,$(PLACED_ODB))

# ===========================================================================
# Routing
# ===========================================================================

# The global-route stage routes the clock, globally and in detail, and
# then the signal nets; the repair on those routes is a stage of its own,
# in a process without the detailed router's state (see
# global_route_repair.tcl).
GROUTE_UNREPAIRED_ODB = $(FLOW_BUILD)/5_1_global_route_unrepaired.odb
GROUTE_ODB = $(FLOW_BUILD)/5_1_global_route.odb

$(eval $(call content_stamp,global_route,$(CTS_ODB) $(FLOW_SCRIPTS) flow/scripts/global_route.tcl $(FUNC_SDC)))
$(eval $(call content_stamp,global_route_repair,$(GROUTE_UNREPAIRED_ODB) $(FLOW_SCRIPTS) flow/scripts/global_route_repair.tcl flow/scripts/port_buffers.tcl $(FUNC_SDC)))

.PHONY: global-route
global-route: $(GROUTE_ODB)

$(GROUTE_UNREPAIRED_ODB): $(FLOW_STAMPS)/global_route
	$(call run_stage,global_route,$(CTS_ODB))

$(GROUTE_ODB): $(FLOW_STAMPS)/global_route_repair
	$(call run_stage,global_route_repair,$(GROUTE_UNREPAIRED_ODB))

ROUTE_ODB     = $(FLOW_BUILD)/5_2_route.odb
ECO_REPAIR_ODB = $(FLOW_BUILD)/5_3_eco_repair.odb
ECO_ROUTE_ODB = $(FLOW_BUILD)/5_4_eco_route.odb
ECO_ODB       = $(FLOW_BUILD)/5_5_eco_vt.odb
# The threshold swaps take the routed database, and the final stage their
# result. The change stage (eco, eco_route), which repairs and routes the
# routed database again, stays outside this path: VT_INPUT and VT_SPEF
# given its database and parasitics put it back.
VT_INPUT     ?= $(ROUTE_ODB)
VT_SPEF      ?= $(ROUTE_SPEF)
FINAL_INPUT  ?= $(ECO_ODB)
FINAL_ODB     = $(FLOW_BUILD)/6_final.odb
FINAL_DEF     = $(FLOW_BUILD)/6_final.def
FINAL_NETLIST = $(FLOW_BUILD)/6_final.v
FINAL_GDS     = $(FLOW_BUILD)/6_final.gds
ROUTE_SCRIPTS = $(FLOW_SCRIPTS) flow/route_settings.tcl

$(eval $(call content_stamp,route,$(GROUTE_ODB) $(ROUTE_SCRIPTS) flow/scripts/route.tcl $(FUNC_SDC)))
ROUTE_SPEF    = $(FLOW_REPORTS)/route.spef
ECO_SCRIPTS   = $(ROUTE_SCRIPTS) flow/eco_settings.tcl
ECO_ROUTE_SPEF = $(FLOW_REPORTS)/eco_route.spef
$(eval $(call content_stamp,eco,$(ROUTE_ODB) $(ROUTE_SPEF) $(ECO_SCRIPTS) flow/scripts/eco.tcl flow/scripts/port_buffers.tcl $(FUNC_SDC)))
$(eval $(call content_stamp,eco_route,$(ECO_REPAIR_ODB) $(ROUTE_SCRIPTS) flow/scripts/eco_access.py flow/scripts/eco_route.tcl $(FUNC_SDC)))
$(eval $(call content_stamp,eco_vt,$(VT_INPUT) $(VT_SPEF) $(ECO_SCRIPTS) flow/scripts/eco_vt.tcl $(FUNC_SDC)))
$(eval $(call content_stamp,final,$(FINAL_INPUT) $(ROUTE_SCRIPTS) flow/scripts/final.tcl))

.PHONY: route vt eco final gds
route: $(ROUTE_ODB)
vt: $(ECO_ODB)
eco: $(ECO_ROUTE_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

$(ROUTE_ODB): $(FLOW_STAMPS)/route
	$(call run_stage,route,$(GROUTE_ODB),$(ROUTE_CORES))

$(ROUTE_SPEF): $(ROUTE_ODB)

$(ECO_REPAIR_ODB): export FLOW_ROUTE_SPEF = $(ROUTE_SPEF)
$(ECO_REPAIR_ODB): $(FLOW_STAMPS)/eco
	$(call run_stage,eco,$(ROUTE_ODB),$(ROUTE_CORES))

# The router can still stop (DRT-1231) on a pin that eco_access.py did not
# count at risk. Each such stop adds the pin to the list that the next
# attempt routes again, up to ECO_ATTEMPTS attempts.
ECO_ACCESS    = $(FLOW_REPORTS)/eco_access.txt
ECO_RETRY     = $(FLOW_REPORTS)/eco_route_retry.txt
ECO_ATTEMPTS ?= 4

$(ECO_ROUTE_ODB): $(FLOW_STAMPS)/eco_route
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	set -o pipefail; $(OPENROAD) -exit -no_init -python flow/scripts/eco_access.py \
	  $(ECO_REPAIR_ODB) $(ECO_ACCESS) 2>&1 | tee $(FLOW_LOGS)/eco_access.log
	rm -f $(ECO_RETRY)
	set -o pipefail; for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  if FLOW_INPUT=$(ECO_REPAIR_ODB) FLOW_OUTPUT=$@.part FLOW_ECO_ACCESS=$(ECO_ACCESS) \
	       FLOW_ECO_RETRY=$(ECO_RETRY) $(FLOW_ENV) \
	       $(OPENROAD) -exit -no_init -threads $(ROUTE_CORES) flow/scripts/eco_route.tcl 2>&1 \
	       | tee $(FLOW_LOGS)/eco_route.log; then \
	    mv $@.part $@; exit 0; \
	  fi; \
	  cp $(FLOW_LOGS)/eco_route.log $(FLOW_LOGS)/eco_route_attempt_$$attempt.log; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(FLOW_LOGS)/eco_route.log); \
	  if [ -z "$$pin" ]; then exit 1; fi; \
	  echo "eco_route: attempt $$attempt stopped at $$pin"; \
	  echo "$$pin" >> $(ECO_RETRY); \
	done; exit 1

$(ECO_ROUTE_SPEF): $(ECO_ROUTE_ODB)

# Threshold swaps on the routed database, which leave every wire as it is
$(ECO_ODB): export FLOW_ROUTE_SPEF = $(VT_SPEF)
$(ECO_ODB): $(FLOW_STAMPS)/eco_vt
	$(call run_stage,eco_vt,$(VT_INPUT),$(ROUTE_CORES))

$(FINAL_ODB): export FLOW_DEF = $(FINAL_DEF)
$(FINAL_ODB): export FLOW_NETLIST = $(FINAL_NETLIST)
$(FINAL_ODB): $(FLOW_STAMPS)/final
	$(call run_stage,final,$(FINAL_INPUT))

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_ODB)

# ===========================================================================
# Stream
# ===========================================================================

# The layer file's LEF paths count from the DEF's folder, so it is written
# beside the DEF. A stream made elsewhere loses its vias with a warning.
STREAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
STREAM_GDS  = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_EMPTY = $(shell sed -n 's/^set stream_allow_empty *{\(.*\)}/\1/p' flow/route_settings.tcl)

$(FINAL_GDS): $(FINAL_ODB)
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --reference-dir $(FLOW_BUILD) \
	  --lef-files $(STREAM_LEFS)
	set -o pipefail; GDS_ALLOW_EMPTY='$(STREAM_EMPTY)' klayout -zz -rd design_name=$(DBF_TOP) \
	  -rd in_def=$(FINAL_DEF) -rd in_files="$(STREAM_GDS)" -rd seal_file="" \
	  -rd out_file=$(FLOW_BUILD)/6_final.part.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/stream.log
	mv $(FLOW_BUILD)/6_final.part.gds $@

# ===========================================================================
# Checks
# ===========================================================================

# On the detailed placement, as in CI. Global placement leaves cells in
# the keep-outs, which legalization moves out.
CHECK_ODB ?= $(PLACED_ODB)

# A miss listed in signoff/pending under check_floorplan/ITEM leaves the
# check open rather than failed
check-floorplan: $(CHECK_ODB)
	set -o pipefail; status=0; FLOW_INPUT=$(CHECK_ODB) $(FLOW_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/check_floorplan.log || status=$$?; \
	$(FLOW_PYTHON) scripts/own_verdict.py check_floorplan $(FLOW_LOGS)/check_floorplan.log $$status

# Global-route overflow of the placement, outside CI, with its congestion
# map beside the placed picture
place-congestion: $(PLACED_ODB)
	set -o pipefail; FLOW_INPUT=$(PLACED_ODB) FLOW_IMAGE=$(FLOW_BUILD)/congestion_full.png $(FLOW_ENV) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/scripts/report_congestion.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/report_congestion.log
	convert $(FLOW_BUILD)/congestion_full.png -resize 1400x doc/images/congestion.png

# Static drop of the grid, outside CI, on the clock tree's database. On the
# placement the clock net has no buffers, and its slew put 1.76 W into the
# flip-flops' internal power (place_30).
IR_ODB ?= $(CTS_ODB)

ir-estimate: $(IR_ODB)
	set -o pipefail; FLOW_INPUT=$(IR_ODB) $(FLOW_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/scripts/report_ir.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/report_ir.log

# Picture of the placed block for the README, outside CI. Cells are drawn
# only at a fine resolution, so the picture is scaled down afterwards.
.PHONY: image
image: $(PLACED_ODB)
	FLOW_INPUT=$(PLACED_ODB) FLOW_IMAGE=$(FLOW_BUILD)/placed_full.png FLOW_IMAGE_POWER=0 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/scripts/save_image.tcl
	convert $(FLOW_BUILD)/placed_full.png -resize 1400x doc/images/placed.png

# Picture of the final layout for the README, outside CI
.PHONY: routed-image
routed-image: $(FINAL_ODB)
	FLOW_INPUT=$(FINAL_ODB) FLOW_IMAGE=$(FLOW_BUILD)/routed_full.png FLOW_IMAGE_POWER=0 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/scripts/save_image.tcl
	convert $(FLOW_BUILD)/routed_full.png -resize 1400x doc/images/routed.png

flow-clean:
	rm -rf $(FLOW_BUILD)
