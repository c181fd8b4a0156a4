bank,tier,x_um,direction,farthest_port,connections,placed_longest_um,placed_mean_um,routed_longest_um,routed_mean_um,routed_lane_leg_um
0,south,100.6,request,5,9,409.8,142.7,528.3,159.3,524.8
1,south,124.4,request,5,9,406.2,139.9,522.1,155.8,520.5
2,south,141.1,request,5,9,393.2,124.8,511.8,143.7,508.7
3,south,164.8,request,5,9,386.2,125.9,501.3,141.0,499.7
4,north,100.6,request,5,9,395.5,129.0,529.1,149.8,525.9
5,north,124.4,request,5,9,385.5,124.1,521.3,146.1,519.6
6,north,141.1,request,5,9,365.4,108.5,483.6,123.2,479.5
7,north,164.8,request,5,9,371.3,112.1,489.4,126.8,487.8
0,south,100.6,return,5,120,299.6,187.4,306.5,197.1,304.8
1,south,124.4,return,1,120,281.9,180.3,291.0,189.8,288.3
2,south,141.1,return,6,120,277.7,147.7,287.3,154.8,285.5
3,south,164.8,return,2,120,271.5,146.3,307.5,157.2,305.0
4,north,100.6,return,1,120,343.7,218.0,358.7,229.9,355.0
5,north,124.4,return,1,120,281.7,213.6,316.5,224.9,314.3
6,north,141.1,return,1,120,344.5,191.8,351.5,202.9,348.2
7,north,164.8,return,1,120,267.6,181.4,288.5,194.4,286.3
