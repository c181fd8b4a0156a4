corner,mode,stage,port,bank,setup_ps,hold_ps
SS,func,1,0,0,459.6,102.2
SS,func,1,0,1,377.7,72.3
SS,func,1,0,2,411.5,90.6
SS,func,1,0,3,413.1,114.2
SS,func,1,0,4,405.3,156.6
SS,func,1,0,5,419.8,158.4
SS,func,1,0,6,320.9,181.2
SS,func,1,0,7,376.0,168.5
SS,func,1,1,0,434.8,225.0
SS,func,1,1,1,465.7,222.2
SS,func,1,1,2,450.6,202.3
SS,func,1,1,3,412.9,222.9
SS,func,1,1,4,513.6,228.3
SS,func,1,1,5,520.6,230.0
SS,func,1,1,6,525.8,211.7
SS,func,1,1,7,524.7,213.8
SS,func,1,2,0,489.4,207.8
SS,func,1,2,1,472.4,192.6
SS,func,1,2,2,446.0,191.4
SS,func,1,2,3,396.9,210.4
SS,func,1,2,4,517.1,201.5
SS,func,1,2,5,510.6,82.9
SS,func,1,2,6,536.6,190.3
SS,func,1,2,7,537.8,103.2
SS,func,1,3,0,338.3,149.5
SS,func,1,3,1,190.3,204.5
SS,func,1,3,2,249.5,188.5
SS,func,1,3,3,315.8,182.5
SS,func,1,3,4,418.5,134.2
SS,func,1,3,5,426.8,135.1
SS,func,1,3,6,395.1,197.2
SS,func,1,3,7,395.4,132.6
SS,func,1,4,0,411.1,36.9
SS,func,1,4,1,365.2,73.7
SS,func,1,4,2,387.3,62.9
SS,func,1,4,3,393.4,82.0
SS,func,1,4,4,442.2,85.5
SS,func,1,4,5,435.9,85.1
SS,func,1,4,6,397.6,152.1
SS,func,1,4,7,425.7,97.8
SS,func,1,5,0,370.3,304.8
SS,func,1,5,1,334.8,290.5
SS,func,1,5,2,367.0,283.6
SS,func,1,5,3,297.9,340.4
SS,func,1,5,4,389.8,276.0
SS,func,1,5,5,381.0,265.7
SS,func,1,5,6,411.8,259.7
SS,func,1,5,7,404.4,265.8
SS,func,1,6,0,489.4,202.9
SS,func,1,6,1,472.4,192.6
SS,func,1,6,2,446.0,190.8
SS,func,1,6,3,396.9,210.4
SS,func,1,6,4,517.1,211.4
SS,func,1,6,5,510.6,202.1
SS,func,1,6,6,536.6,194.6
SS,func,1,6,7,537.8,103.2
SS,func,1,7,0,382.5,123.2
SS,func,1,7,1,336.3,197.7
SS,func,1,7,2,349.1,147.6
SS,func,1,7,3,355.9,186.2
SS,func,1,7,4,441.5,105.4
SS,func,1,7,5,467.8,105.0
SS,func,1,7,6,421.7,46.5
SS,func,1,7,7,441.4,109.8
SS,func,2,all,0,294.8,97.1
SS,func,2,all,1,326.1,92.9
SS,func,2,all,2,281.1,158.3
SS,func,2,all,3,366.9,80.4
SS,func,2,all,4,361.1,104.5
SS,func,2,all,5,355.0,102.3
SS,func,2,all,6,274.0,79.5
SS,func,2,all,7,467.8,35.7
SS,func,3,all,0,588.2,97.0
SS,func,3,all,1,597.5,58.8
SS,func,3,all,2,511.9,134.6
SS,func,3,all,3,555.5,137.2
SS,func,3,all,4,623.9,106.2
SS,func,3,all,5,624.9,102.3
SS,func,3,all,6,554.8,65.6
SS,func,3,all,7,552.6,79.6
SS,func,4,0,0,469.7,86.8
SS,func,4,0,1,486.9,77.2
SS,func,4,0,2,505.4,83.7
SS,func,4,0,3,499.6,92.8
SS,func,4,0,4,479.5,96.5
SS,func,4,0,5,480.6,106.5
SS,func,4,0,6,510.8,84.1
SS,func,4,0,7,361.6,80.0
SS,func,4,1,0,483.8,118.6
SS,func,4,1,1,493.5,106.9
SS,func,4,1,2,491.2,56.6
SS,func,4,1,3,464.0,67.1
SS,func,4,1,4,507.7,107.2
SS,func,4,1,5,491.6,26.1
SS,func,4,1,6,521.6,21.9
SS,func,4,1,7,407.8,30.5
SS,func,4,2,0,444.7,43.8
SS,func,4,2,1,471.0,40.0
SS,func,4,2,2,491.1,22.4
SS,func,4,2,3,431.3,24.3
SS,func,4,2,4,460.4,48.2
SS,func,4,2,5,476.4,43.7
SS,func,4,2,6,494.0,16.4
SS,func,4,2,7,425.2,36.8
SS,func,4,3,0,write,write
SS,func,4,3,1,write,write
SS,func,4,3,2,write,write
SS,func,4,3,3,write,write
SS,func,4,3,4,write,write
SS,func,4,3,5,write,write
SS,func,4,3,6,write,write
SS,func,4,3,7,write,write
SS,func,4,4,0,464.9,83.7
SS,func,4,4,1,494.6,73.8
SS,func,4,4,2,512.4,83.2
SS,func,4,4,3,498.8,92.1
SS,func,4,4,4,479.0,97.8
SS,func,4,4,5,483.8,107.9
SS,func,4,4,6,519.5,85.8
SS,func,4,4,7,359.9,82.8
SS,func,4,5,0,323.5,72.3
SS,func,4,5,1,327.2,63.3
SS,func,4,5,2,429.2,66.3
SS,func,4,5,3,303.1,75.9
SS,func,4,5,4,337.0,113.0
SS,func,4,5,5,350.8,119.0
SS,func,4,5,6,436.5,74.6
SS,func,4,5,7,188.5,78.7
SS,func,4,6,0,490.1,46.0
SS,func,4,6,1,383.8,43.9
SS,func,4,6,2,479.0,29.0
SS,func,4,6,3,438.1,30.1
SS,func,4,6,4,363.1,49.7
SS,func,4,6,5,467.8,51.2
SS,func,4,6,6,484.8,15.0
SS,func,4,6,7,344.8,33.6
SS,func,4,7,0,write,write
SS,func,4,7,1,write,write
SS,func,4,7,2,write,write
SS,func,4,7,3,write,write
SS,func,4,7,4,write,write
SS,func,4,7,5,write,write
SS,func,4,7,6,write,write
SS,func,4,7,7,write,write
TT,func,1,0,0,611.8,67.0
TT,func,1,0,1,559.9,46.9
TT,func,1,0,2,581.2,51.8
TT,func,1,0,3,578.7,70.0
TT,func,1,0,4,569.4,104.9
TT,func,1,0,5,571.9,109.6
TT,func,1,0,6,512.6,123.8
TT,func,1,0,7,556.1,104.0
TT,func,1,1,0,565.5,155.3
TT,func,1,1,1,590.1,151.6
TT,func,1,1,2,581.0,137.4
TT,func,1,1,3,575.0,150.3
TT,func,1,1,4,628.3,157.1
TT,func,1,1,5,632.3,158.0
TT,func,1,1,6,637.4,144.0
TT,func,1,1,7,636.0,146.2
TT,func,1,2,0,629.6,145.3
TT,func,1,2,1,617.9,132.9
TT,func,1,2,2,592.0,132.0
TT,func,1,2,3,563.2,143.8
TT,func,1,2,4,639.7,133.3
TT,func,1,2,5,636.3,54.5
TT,func,1,2,6,652.2,127.4
TT,func,1,2,7,653.7,68.0
TT,func,1,3,0,519.3,104.5
TT,func,1,3,1,421.5,141.6
TT,func,1,3,2,462.0,123.6
TT,func,1,3,3,509.7,123.3
TT,func,1,3,4,568.4,92.5
TT,func,1,3,5,568.3,92.1
TT,func,1,3,6,560.0,132.3
TT,func,1,3,7,554.2,76.8
TT,func,1,4,0,571.7,23.9
TT,func,1,4,1,540.3,41.0
TT,func,1,4,2,559.2,37.6
TT,func,1,4,3,564.1,53.1
TT,func,1,4,4,583.8,59.7
TT,func,1,4,5,579.7,58.6
TT,func,1,4,6,556.2,107.5
TT,func,1,4,7,587.0,56.2
TT,func,1,5,0,543.9,211.5
TT,func,1,5,1,517.7,206.9
TT,func,1,5,2,543.7,201.6
TT,func,1,5,3,492.0,240.5
TT,func,1,5,4,553.2,191.2
TT,func,1,5,5,550.8,184.5
TT,func,1,5,6,566.9,179.6
TT,func,1,5,7,568.8,184.5
TT,func,1,6,0,629.6,140.8
TT,func,1,6,1,617.9,132.9
TT,func,1,6,2,592.0,130.1
TT,func,1,6,3,563.2,143.8
TT,func,1,6,4,639.7,140.6
TT,func,1,6,5,636.3,136.0
TT,func,1,6,6,652.2,129.6
TT,func,1,6,7,653.7,68.0
TT,func,1,7,0,551.9,87.5
TT,func,1,7,1,520.5,137.5
TT,func,1,7,2,532.4,103.6
TT,func,1,7,3,538.3,125.9
TT,func,1,7,4,587.7,73.6
TT,func,1,7,5,605.8,72.6
TT,func,1,7,6,575.1,29.1
TT,func,1,7,7,597.0,64.5
TT,func,2,all,0,490.4,42.7
TT,func,2,all,1,504.9,43.3
TT,func,2,all,2,491.3,65.1
TT,func,2,all,3,535.9,35.1
TT,func,2,all,4,542.1,44.0
TT,func,2,all,5,530.3,39.7
TT,func,2,all,6,474.5,36.5
TT,func,2,all,7,581.3,19.2
TT,func,3,all,0,593.2,131.7
TT,func,3,all,1,611.0,95.0
TT,func,3,all,2,526.7,159.2
TT,func,3,all,3,580.6,149.5
TT,func,3,all,4,613.0,142.9
TT,func,3,all,5,613.9,139.5
TT,func,3,all,6,585.2,84.1
TT,func,3,all,7,571.3,112.0
TT,func,4,0,0,607.9,52.9
TT,func,4,0,1,611.8,46.9
TT,func,4,0,2,624.0,57.7
TT,func,4,0,3,623.9,63.1
TT,func,4,0,4,624.2,60.4
TT,func,4,0,5,612.2,68.0
TT,func,4,0,6,631.8,65.1
TT,func,4,0,7,545.8,46.6
TT,func,4,1,0,606.7,79.6
TT,func,4,1,1,612.3,70.8
TT,func,4,1,2,610.8,41.6
TT,func,4,1,3,590.2,49.4
TT,func,4,1,4,630.8,70.5
TT,func,4,1,5,621.4,13.2
TT,func,4,1,6,638.2,27.3
TT,func,4,1,7,579.1,19.1
TT,func,4,2,0,605.6,26.9
TT,func,4,2,1,620.9,23.8
TT,func,4,2,2,613.0,16.8
TT,func,4,2,3,569.2,17.1
TT,func,4,2,4,599.0,29.2
TT,func,4,2,5,616.3,25.9
TT,func,4,2,6,604.6,19.0
TT,func,4,2,7,588.1,21.2
TT,func,4,3,0,write,write
TT,func,4,3,1,write,write
TT,func,4,3,2,write,write
TT,func,4,3,3,write,write
TT,func,4,3,4,write,write
TT,func,4,3,5,write,write
TT,func,4,3,6,write,write
TT,func,4,3,7,write,write
TT,func,4,4,0,612.3,51.6
TT,func,4,4,1,616.3,44.1
TT,func,4,4,2,627.9,58.8
TT,func,4,4,3,625.4,64.7
TT,func,4,4,4,620.9,64.1
TT,func,4,4,5,618.4,71.8
TT,func,4,4,6,636.8,68.9
TT,func,4,4,7,542.3,52.7
TT,func,4,5,0,514.5,43.3
TT,func,4,5,1,513.2,30.2
TT,func,4,5,2,563.4,42.4
TT,func,4,5,3,477.2,49.8
TT,func,4,5,4,519.2,72.8
TT,func,4,5,5,528.5,77.8
TT,func,4,5,6,557.8,59.9
TT,func,4,5,7,421.2,49.8
TT,func,4,6,0,632.4,28.6
TT,func,4,6,1,562.5,27.8
TT,func,4,6,2,605.9,21.5
TT,func,4,6,3,577.0,21.8
TT,func,4,6,4,548.4,29.9
TT,func,4,6,5,604.9,32.7
TT,func,4,6,6,602.5,19.1
TT,func,4,6,7,533.3,21.2
TT,func,4,7,0,write,write
TT,func,4,7,1,write,write
TT,func,4,7,2,write,write
TT,func,4,7,3,write,write
TT,func,4,7,4,write,write
TT,func,4,7,5,write,write
TT,func,4,7,6,write,write
TT,func,4,7,7,write,write
FF,func,1,0,0,692.4,43.8
FF,func,1,0,1,655.5,32.4
FF,func,1,0,2,674.7,29.0
FF,func,1,0,3,664.1,43.6
FF,func,1,0,4,660.5,71.0
FF,func,1,0,5,659.2,74.8
FF,func,1,0,6,620.8,84.6
FF,func,1,0,7,659.4,60.1
FF,func,1,1,0,643.8,109.0
FF,func,1,1,1,663.3,104.6
FF,func,1,1,2,656.0,93.7
FF,func,1,1,3,651.5,103.9
FF,func,1,1,4,693.4,110.1
FF,func,1,1,5,696.2,110.9
FF,func,1,1,6,700.9,98.0
FF,func,1,1,7,699.4,100.6
FF,func,1,2,0,703.1,103.3
FF,func,1,2,1,694.4,92.0
FF,func,1,2,2,673.5,92.0
FF,func,1,2,3,650.2,100.6
FF,func,1,2,4,713.2,93.2
FF,func,1,2,5,710.4,35.5
FF,func,1,2,6,722.9,88.6
FF,func,1,2,7,723.4,44.9
FF,func,1,3,0,624.0,75.3
FF,func,1,3,1,551.4,99.4
FF,func,1,3,2,583.2,86.3
FF,func,1,3,3,621.2,88.5
FF,func,1,3,4,655.5,64.6
FF,func,1,3,5,652.1,63.7
FF,func,1,3,6,651.4,92.9
FF,func,1,3,7,648.4,42.2
FF,func,1,4,0,662.1,11.8
FF,func,1,4,1,637.8,19.3
FF,func,1,4,2,655.4,23.5
FF,func,1,4,3,659.6,36.0
FF,func,1,4,4,662.5,40.2
FF,func,1,4,5,659.5,39.0
FF,func,1,4,6,642.2,75.9
FF,func,1,4,7,671.5,29.1
FF,func,1,5,0,634.3,151.6
FF,func,1,5,1,624.0,151.2
FF,func,1,5,2,640.4,147.1
FF,func,1,5,3,599.6,175.4
FF,func,1,5,4,643.6,137.4
FF,func,1,5,5,642.4,132.4
FF,func,1,5,6,653.5,128.0
FF,func,1,5,7,657.0,132.3
FF,func,1,6,0,704.3,99.3
FF,func,1,6,1,694.4,92.0
FF,func,1,6,2,673.5,89.7
FF,func,1,6,3,650.2,100.6
FF,func,1,6,4,713.2,98.5
FF,func,1,6,5,710.4,95.3
FF,func,1,6,6,722.9,89.6
FF,func,1,6,7,723.4,44.9
FF,func,1,7,0,646.0,63.6
FF,func,1,7,1,619.9,96.4
FF,func,1,7,2,634.2,71.8
FF,func,1,7,3,639.3,88.2
FF,func,1,7,4,667.8,51.6
FF,func,1,7,5,678.1,50.4
FF,func,1,7,6,664.4,18.6
FF,func,1,7,7,687.3,34.6
FF,func,2,all,0,599.5,10.8
FF,func,2,all,1,604.2,15.9
FF,func,2,all,2,604.7,14.2
FF,func,2,all,3,629.3,10.0
FF,func,2,all,4,639.8,9.4
FF,func,2,all,5,627.3,3.9
FF,func,2,all,6,582.4,12.1
FF,func,2,all,7,645.7,9.9
FF,func,3,all,0,596.1,147.3
FF,func,3,all,1,618.8,111.4
FF,func,3,all,2,535.2,169.9
FF,func,3,all,3,595.1,152.5
FF,func,3,all,4,607.2,158.7
FF,func,3,all,5,607.8,155.5
FF,func,3,all,6,602.4,89.4
FF,func,3,all,7,581.6,125.3
FF,func,4,0,0,679.5,29.8
FF,func,4,0,1,681.1,25.9
FF,func,4,0,2,691.9,34.5
FF,func,4,0,3,691.6,42.6
FF,func,4,0,4,693.9,34.9
FF,func,4,0,5,685.7,40.6
FF,func,4,0,6,699.4,50.4
FF,func,4,0,7,647.5,25.0
FF,func,4,1,0,679.8,52.3
FF,func,4,1,1,683.5,46.1
FF,func,4,1,2,678.8,29.4
FF,func,4,1,3,662.4,34.7
FF,func,4,1,4,702.8,45.9
FF,func,4,1,5,696.9,5.3
FF,func,4,1,6,708.3,28.5
FF,func,4,1,7,671.7,10.1
FF,func,4,2,0,691.0,13.7
FF,func,4,2,1,699.5,10.5
FF,func,4,2,2,685.4,9.9
FF,func,4,2,3,651.0,10.6
FF,func,4,2,4,678.9,14.5
FF,func,4,2,5,691.9,14.4
FF,func,4,2,6,671.1,18.1
FF,func,4,2,7,677.6,7.1
FF,func,4,3,0,write,write
FF,func,4,3,1,write,write
FF,func,4,3,2,write,write
FF,func,4,3,3,write,write
FF,func,4,3,4,write,write
FF,func,4,3,5,write,write
FF,func,4,3,6,write,write
FF,func,4,3,7,write,write
FF,func,4,4,0,681.5,30.1
FF,func,4,4,1,683.6,23.1
FF,func,4,4,2,693.7,42.7
FF,func,4,4,3,690.5,47.2
FF,func,4,4,4,696.2,40.9
FF,func,4,4,5,689.7,47.7
FF,func,4,4,6,701.7,57.1
FF,func,4,4,7,641.8,32.3
FF,func,4,5,0,621.6,24.1
FF,func,4,5,1,615.4,10.9
FF,func,4,5,2,641.4,28.4
FF,func,4,5,3,576.9,33.5
FF,func,4,5,4,620.1,47.5
FF,func,4,5,5,624.0,51.6
FF,func,4,5,6,627.5,49.9
FF,func,4,5,7,550.0,31.4
FF,func,4,6,0,708.1,15.6
FF,func,4,6,1,660.5,14.0
FF,func,4,6,2,681.1,14.6
FF,func,4,6,3,652.1,14.0
FF,func,4,6,4,649.2,14.1
FF,func,4,6,5,682.0,17.5
FF,func,4,6,6,667.7,19.0
FF,func,4,6,7,636.2,8.9
FF,func,4,7,0,write,write
FF,func,4,7,1,write,write
FF,func,4,7,2,write,write
FF,func,4,7,3,write,write
FF,func,4,7,4,write,write
FF,func,4,7,5,write,write
FF,func,4,7,6,write,write
FF,func,4,7,7,write,write
