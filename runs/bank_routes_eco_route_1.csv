bank,tier,x_um,direction,farthest_port,connections,placed_longest_um,placed_mean_um,routed_longest_um,routed_mean_um,routed_lane_leg_um
0,south,164.9,request,5,9,265.5,254.5,295.3,284.4,278.2
1,south,189.1,request,5,9,249.9,239.6,286.0,269.1,279.0
2,south,205.8,request,5,9,269.9,256.2,285.9,273.1,244.4
3,south,230.0,request,5,9,274.5,264.7,300.5,284.9,291.5
4,north,164.9,request,5,9,215.0,203.5,238.1,221.3,231.1
5,north,189.1,request,5,9,216.1,203.3,231.1,218.3,220.8
6,north,205.8,request,0,130,240.4,162.2,267.1,177.7,224.1
7,north,230.0,request,0,130,235.3,161.3,262.2,177.8,224.8
0,south,164.9,return,5,120,309.7,186.7,317.5,198.3,218.0
1,south,189.1,return,5,120,302.2,180.5,316.5,189.8,226.3
2,south,205.8,return,5,120,305.6,186.4,341.1,197.7,287.7
3,south,230.0,return,5,120,312.7,193.6,335.1,208.8,327.8
4,north,164.9,return,5,120,326.4,217.6,350.9,238.1,245.9
5,north,189.1,return,5,120,318.4,210.6,350.6,223.0,237.7
6,north,205.8,return,5,120,340.5,215.6,363.1,226.8,219.5
7,north,230.0,return,5,120,348.5,223.8,357.8,237.3,230.6
