corner,mode,stage,port,bank,setup_ps,hold_ps
SS,func,1,0,0,363.5,132.0
SS,func,1,0,1,378.7,129.4
SS,func,1,0,2,389.0,114.4
SS,func,1,0,3,403.4,115.9
SS,func,1,0,4,352.9,154.6
SS,func,1,0,5,355.7,152.4
SS,func,1,0,6,355.1,130.3
SS,func,1,0,7,357.3,125.1
SS,func,1,1,0,232.9,180.1
SS,func,1,1,1,216.6,172.6
SS,func,1,1,2,238.1,171.8
SS,func,1,1,3,239.5,161.3
SS,func,1,1,4,242.8,170.3
SS,func,1,1,5,252.9,167.2
SS,func,1,1,6,276.1,145.5
SS,func,1,1,7,244.5,157.9
SS,func,1,2,0,462.7,173.6
SS,func,1,2,1,450.3,187.2
SS,func,1,2,2,468.2,159.7
SS,func,1,2,3,478.6,150.0
SS,func,1,2,4,471.9,176.2
SS,func,1,2,5,480.4,179.1
SS,func,1,2,6,499.6,146.0
SS,func,1,2,7,484.4,149.2
SS,func,1,3,0,348.1,163.7
SS,func,1,3,1,333.6,85.5
SS,func,1,3,2,387.9,146.5
SS,func,1,3,3,390.7,140.6
SS,func,1,3,4,352.7,139.2
SS,func,1,3,5,359.5,132.9
SS,func,1,3,6,389.1,105.8
SS,func,1,3,7,397.0,109.1
SS,func,1,4,0,455.0,97.3
SS,func,1,4,1,433.6,97.9
SS,func,1,4,2,434.1,79.4
SS,func,1,4,3,452.2,82.9
SS,func,1,4,4,410.6,146.1
SS,func,1,4,5,439.3,139.9
SS,func,1,4,6,425.2,116.9
SS,func,1,4,7,414.4,130.0
SS,func,1,5,0,183.8,181.7
SS,func,1,5,1,172.1,177.1
SS,func,1,5,2,194.8,163.9
SS,func,1,5,3,200.4,161.0
SS,func,1,5,4,191.5,171.8
SS,func,1,5,5,202.8,173.9
SS,func,1,5,6,231.4,159.1
SS,func,1,5,7,205.7,153.5
SS,func,1,6,0,462.7,173.6
SS,func,1,6,1,469.5,187.2
SS,func,1,6,2,468.2,161.1
SS,func,1,6,3,478.6,150.0
SS,func,1,6,4,476.3,174.9
SS,func,1,6,5,484.4,179.5
SS,func,1,6,6,499.6,146.0
SS,func,1,6,7,484.4,149.2
SS,func,1,7,0,392.4,130.6
SS,func,1,7,1,395.9,127.0
SS,func,1,7,2,418.7,115.1
SS,func,1,7,3,422.7,112.8
SS,func,1,7,4,389.5,110.9
SS,func,1,7,5,418.4,99.4
SS,func,1,7,6,400.6,82.6
SS,func,1,7,7,392.7,84.5
SS,func,2,all,0,446.3,97.6
SS,func,2,all,1,457.0,111.3
SS,func,2,all,2,489.6,93.5
SS,func,2,all,3,516.8,80.7
SS,func,2,all,4,395.5,96.9
SS,func,2,all,5,457.6,86.2
SS,func,2,all,6,497.3,104.5
SS,func,2,all,7,458.6,107.4
SS,func,3,all,0,706.6,45.7
SS,func,3,all,1,707.9,44.2
SS,func,3,all,2,691.6,45.5
SS,func,3,all,3,697.5,90.7
SS,func,3,all,4,713.5,39.4
SS,func,3,all,5,702.3,47.5
SS,func,3,all,6,718.8,30.5
SS,func,3,all,7,719.0,28.6
SS,func,4,0,0,414.3,154.9
SS,func,4,0,1,437.6,161.5
SS,func,4,0,2,426.5,160.2
SS,func,4,0,3,449.5,139.7
SS,func,4,0,4,384.2,191.1
SS,func,4,0,5,414.9,192.1
SS,func,4,0,6,390.0,197.2
SS,func,4,0,7,413.3,180.8
SS,func,4,1,0,401.7,184.7
SS,func,4,1,1,407.3,179.0
SS,func,4,1,2,386.4,178.1
SS,func,4,1,3,447.8,103.7
SS,func,4,1,4,317.3,193.7
SS,func,4,1,5,376.7,197.0
SS,func,4,1,6,347.4,190.1
SS,func,4,1,7,390.5,186.9
SS,func,4,2,0,397.0,193.2
SS,func,4,2,1,427.8,181.2
SS,func,4,2,2,353.7,186.6
SS,func,4,2,3,380.7,175.1
SS,func,4,2,4,324.7,221.5
SS,func,4,2,5,370.2,217.9
SS,func,4,2,6,353.9,221.8
SS,func,4,2,7,392.0,217.9
SS,func,4,3,0,write,write
SS,func,4,3,1,write,write
SS,func,4,3,2,write,write
SS,func,4,3,3,write,write
SS,func,4,3,4,write,write
SS,func,4,3,5,write,write
SS,func,4,3,6,write,write
SS,func,4,3,7,write,write
SS,func,4,4,0,452.0,157.2
SS,func,4,4,1,448.2,160.4
SS,func,4,4,2,425.1,157.4
SS,func,4,4,3,456.9,141.9
SS,func,4,4,4,392.3,185.9
SS,func,4,4,5,386.9,192.8
SS,func,4,4,6,382.3,193.1
SS,func,4,4,7,408.5,181.4
SS,func,4,5,0,394.4,175.9
SS,func,4,5,1,412.6,163.7
SS,func,4,5,2,353.0,158.8
SS,func,4,5,3,419.9,166.1
SS,func,4,5,4,305.2,185.1
SS,func,4,5,5,348.8,186.4
SS,func,4,5,6,325.9,178.1
SS,func,4,5,7,378.4,179.1
SS,func,4,6,0,418.2,184.7
SS,func,4,6,1,427.0,167.4
SS,func,4,6,2,339.8,178.4
SS,func,4,6,3,393.2,158.4
SS,func,4,6,4,350.4,226.6
SS,func,4,6,5,368.4,216.5
SS,func,4,6,6,345.1,220.9
SS,func,4,6,7,394.5,217.6
SS,func,4,7,0,write,write
SS,func,4,7,1,write,write
SS,func,4,7,2,write,write
SS,func,4,7,3,write,write
SS,func,4,7,4,write,write
SS,func,4,7,5,write,write
SS,func,4,7,6,write,write
SS,func,4,7,7,write,write
TT,func,1,0,0,557.3,95.0
TT,func,1,0,1,568.0,92.1
TT,func,1,0,2,561.7,82.0
TT,func,1,0,3,579.9,82.5
TT,func,1,0,4,542.9,109.8
TT,func,1,0,5,548.2,108.0
TT,func,1,0,6,546.2,92.6
TT,func,1,0,7,545.5,88.6
TT,func,1,1,0,384.0,128.8
TT,func,1,1,1,371.6,122.9
TT,func,1,1,2,387.8,123.5
TT,func,1,1,3,389.1,114.9
TT,func,1,1,4,392.4,120.9
TT,func,1,1,5,400.1,118.7
TT,func,1,1,6,416.9,102.8
TT,func,1,1,7,392.1,112.8
TT,func,1,2,0,606.2,124.5
TT,func,1,2,1,599.2,135.2
TT,func,1,2,2,607.8,112.6
TT,func,1,2,3,615.0,107.1
TT,func,1,2,4,612.8,126.4
TT,func,1,2,5,618.4,126.4
TT,func,1,2,6,626.7,104.5
TT,func,1,2,7,617.0,107.1
TT,func,1,3,0,533.1,117.3
TT,func,1,3,1,521.5,64.6
TT,func,1,3,2,564.4,105.7
TT,func,1,3,3,566.4,100.5
TT,func,1,3,4,538.8,100.8
TT,func,1,3,5,544.0,96.1
TT,func,1,3,6,565.6,77.0
TT,func,1,3,7,572.3,78.7
TT,func,1,4,0,609.5,71.7
TT,func,1,4,1,593.1,72.0
TT,func,1,4,2,590.2,59.3
TT,func,1,4,3,605.2,61.6
TT,func,1,4,4,567.9,102.5
TT,func,1,4,5,600.6,101.5
TT,func,1,4,6,576.5,88.1
TT,func,1,4,7,575.0,95.3
TT,func,1,5,0,343.4,129.5
TT,func,1,5,1,337.1,125.6
TT,func,1,5,2,351.8,116.2
TT,func,1,5,3,356.9,114.4
TT,func,1,5,4,349.2,121.6
TT,func,1,5,5,360.0,123.1
TT,func,1,5,6,380.4,112.7
TT,func,1,5,7,361.2,108.3
TT,func,1,6,0,606.2,124.5
TT,func,1,6,1,603.5,135.2
TT,func,1,6,2,607.8,114.1
TT,func,1,6,3,615.0,107.1
TT,func,1,6,4,612.8,123.5
TT,func,1,6,5,618.4,127.7
TT,func,1,6,6,626.7,104.5
TT,func,1,6,7,617.0,107.1
TT,func,1,7,0,563.4,96.6
TT,func,1,7,1,565.9,94.0
TT,func,1,7,2,580.6,85.4
TT,func,1,7,3,587.9,82.7
TT,func,1,7,4,565.6,81.8
TT,func,1,7,5,585.7,72.3
TT,func,1,7,6,567.5,62.4
TT,func,1,7,7,566.9,63.0
TT,func,2,all,0,597.3,52.5
TT,func,2,all,1,595.9,58.6
TT,func,2,all,2,614.1,45.1
TT,func,2,all,3,635.2,38.6
TT,func,2,all,4,538.8,51.0
TT,func,2,all,5,580.4,42.6
TT,func,2,all,6,611.1,54.0
TT,func,2,all,7,594.3,56.4
TT,func,3,all,0,702.5,86.4
TT,func,3,all,1,700.7,87.7
TT,func,3,all,2,689.0,89.0
TT,func,3,all,3,694.9,119.3
TT,func,3,all,4,707.2,81.3
TT,func,3,all,5,698.3,88.4
TT,func,3,all,6,709.0,77.1
TT,func,3,all,7,709.4,75.4
TT,func,4,0,0,567.9,107.1
TT,func,4,0,1,583.1,112.6
TT,func,4,0,2,566.1,110.6
TT,func,4,0,3,591.2,94.2
TT,func,4,0,4,534.0,134.2
TT,func,4,0,5,564.8,135.1
TT,func,4,0,6,540.4,141.3
TT,func,4,0,7,569.1,124.5
TT,func,4,1,0,553.3,126.8
TT,func,4,1,1,555.6,123.4
TT,func,4,1,2,538.3,123.1
TT,func,4,1,3,584.2,71.1
TT,func,4,1,4,482.8,134.5
TT,func,4,1,5,540.2,134.2
TT,func,4,1,6,504.3,129.5
TT,func,4,1,7,550.5,133.6
TT,func,4,2,0,550.2,136.5
TT,func,4,2,1,576.6,129.0
TT,func,4,2,2,514.1,127.6
TT,func,4,2,3,528.5,122.2
TT,func,4,2,4,486.5,156.5
TT,func,4,2,5,516.7,157.3
TT,func,4,2,6,522.9,151.0
TT,func,4,2,7,546.9,148.3
TT,func,4,3,0,write,write
TT,func,4,3,1,write,write
TT,func,4,3,2,write,write
TT,func,4,3,3,write,write
TT,func,4,3,4,write,write
TT,func,4,3,5,write,write
TT,func,4,3,6,write,write
TT,func,4,3,7,write,write
TT,func,4,4,0,582.5,110.0
TT,func,4,4,1,590.4,111.7
TT,func,4,4,2,563.9,108.7
TT,func,4,4,3,591.1,97.9
TT,func,4,4,4,534.2,130.0
TT,func,4,4,5,544.6,135.7
TT,func,4,4,6,544.4,138.8
TT,func,4,4,7,567.4,125.3
TT,func,4,5,0,538.5,117.8
TT,func,4,5,1,560.7,107.9
TT,func,4,5,2,514.0,104.8
TT,func,4,5,3,566.8,113.1
TT,func,4,5,4,473.3,126.8
TT,func,4,5,5,504.1,126.8
TT,func,4,5,6,503.6,121.1
TT,func,4,5,7,539.6,128.0
TT,func,4,6,0,564.3,129.6
TT,func,4,6,1,577.3,119.5
TT,func,4,6,2,504.4,123.6
TT,func,4,6,3,540.0,110.6
TT,func,4,6,4,505.9,160.8
TT,func,4,6,5,515.4,152.2
TT,func,4,6,6,515.9,150.7
TT,func,4,6,7,549.1,152.3
TT,func,4,7,0,write,write
TT,func,4,7,1,write,write
TT,func,4,7,2,write,write
TT,func,4,7,3,write,write
TT,func,4,7,4,write,write
TT,func,4,7,5,write,write
TT,func,4,7,6,write,write
TT,func,4,7,7,write,write
FF,func,1,0,0,660.4,67.1
FF,func,1,0,1,671.0,65.0
FF,func,1,0,2,657.7,57.2
FF,func,1,0,3,677.0,57.8
FF,func,1,0,4,643.7,78.9
FF,func,1,0,5,652.4,76.8
FF,func,1,0,6,643.9,65.7
FF,func,1,0,7,645.7,62.2
FF,func,1,1,0,481.3,91.8
FF,func,1,1,1,472.2,88.6
FF,func,1,1,2,484.4,89.9
FF,func,1,1,3,485.1,81.0
FF,func,1,1,4,486.8,86.8
FF,func,1,1,5,493.0,85.1
FF,func,1,1,6,506.8,71.9
FF,func,1,1,7,487.9,80.5
FF,func,1,2,0,687.3,91.3
FF,func,1,2,1,683.3,98.7
FF,func,1,2,2,686.8,79.6
FF,func,1,2,3,693.1,77.1
FF,func,1,2,4,690.8,91.2
FF,func,1,2,5,696.2,90.6
FF,func,1,2,6,701.7,75.8
FF,func,1,2,7,693.6,76.1
FF,func,1,3,0,641.4,85.8
FF,func,1,3,1,632.0,49.9
FF,func,1,3,2,657.4,76.0
FF,func,1,3,3,667.7,72.2
FF,func,1,3,4,646.6,73.3
FF,func,1,3,5,651.8,69.3
FF,func,1,3,6,668.1,53.8
FF,func,1,3,7,673.8,55.3
FF,func,1,4,0,694.6,51.3
FF,func,1,4,1,681.9,52.1
FF,func,1,4,2,674.8,42.9
FF,func,1,4,3,689.6,44.5
FF,func,1,4,4,658.6,72.5
FF,func,1,4,5,683.6,72.5
FF,func,1,4,6,657.7,62.7
FF,func,1,4,7,660.0,68.1
FF,func,1,5,0,443.8,93.8
FF,func,1,5,1,440.5,90.0
FF,func,1,5,2,451.5,81.9
FF,func,1,5,3,455.5,81.1
FF,func,1,5,4,446.7,87.0
FF,func,1,5,5,456.5,87.9
FF,func,1,5,6,474.0,79.8
FF,func,1,5,7,459.7,75.9
FF,func,1,6,0,687.3,91.3
FF,func,1,6,1,683.6,99.8
FF,func,1,6,2,686.8,81.5
FF,func,1,6,3,693.1,77.1
FF,func,1,6,4,690.8,88.8
FF,func,1,6,5,696.2,92.2
FF,func,1,6,6,701.7,75.8
FF,func,1,6,7,693.6,76.1
FF,func,1,7,0,658.0,70.9
FF,func,1,7,1,658.9,68.6
FF,func,1,7,2,667.4,61.8
FF,func,1,7,3,678.5,59.4
FF,func,1,7,4,662.7,60.5
FF,func,1,7,5,677.3,51.8
FF,func,1,7,6,658.0,44.9
FF,func,1,7,7,660.5,45.6
FF,func,2,all,0,670.2,26.4
FF,func,2,all,1,674.6,28.0
FF,func,2,all,2,682.5,17.6
FF,func,2,all,3,703.6,14.0
FF,func,2,all,4,621.4,24.9
FF,func,2,all,5,650.7,18.1
FF,func,2,all,6,676.4,25.3
FF,func,2,all,7,672.2,27.4
FF,func,3,all,0,703.1,105.2
FF,func,3,all,1,699.7,108.7
FF,func,3,all,2,690.8,108.8
FF,func,3,all,3,696.0,131.0
FF,func,3,all,4,706.4,102.1
FF,func,3,all,5,699.6,108.1
FF,func,3,all,6,706.3,101.1
FF,func,3,all,7,706.9,99.5
FF,func,4,0,0,653.2,77.5
FF,func,4,0,1,658.4,79.2
FF,func,4,0,2,643.6,77.5
FF,func,4,0,3,656.8,65.6
FF,func,4,0,4,613.6,95.8
FF,func,4,0,5,648.4,99.6
FF,func,4,0,6,622.3,102.2
FF,func,4,0,7,652.5,90.8
FF,func,4,1,0,635.0,92.4
FF,func,4,1,1,634.0,86.9
FF,func,4,1,2,625.0,87.1
FF,func,4,1,3,658.3,50.9
FF,func,4,1,4,578.2,97.6
FF,func,4,1,5,629.7,98.0
FF,func,4,1,6,598.4,93.5
FF,func,4,1,7,639.9,97.1
FF,func,4,2,0,637.4,101.0
FF,func,4,2,1,658.0,92.0
FF,func,4,2,2,606.7,93.2
FF,func,4,2,3,615.7,87.3
FF,func,4,2,4,580.4,115.3
FF,func,4,2,5,602.8,117.9
FF,func,4,2,6,613.9,109.1
FF,func,4,2,7,635.1,106.5
FF,func,4,3,0,write,write
FF,func,4,3,1,write,write
FF,func,4,3,2,write,write
FF,func,4,3,3,write,write
FF,func,4,3,4,write,write
FF,func,4,3,5,write,write
FF,func,4,3,6,write,write
FF,func,4,3,7,write,write
FF,func,4,4,0,656.1,80.1
FF,func,4,4,1,664.9,80.6
FF,func,4,4,2,640.3,75.7
FF,func,4,4,3,656.9,68.5
FF,func,4,4,4,614.2,94.2
FF,func,4,4,5,630.5,96.7
FF,func,4,4,6,626.6,102.2
FF,func,4,4,7,648.2,91.2
FF,func,4,5,0,622.8,82.7
FF,func,4,5,1,642.8,74.4
FF,func,4,5,2,606.9,72.6
FF,func,4,5,3,650.4,80.1
FF,func,4,5,4,570.0,93.4
FF,func,4,5,5,597.1,92.0
FF,func,4,5,6,597.7,87.7
FF,func,4,5,7,630.2,92.0
FF,func,4,6,0,641.8,95.3
FF,func,4,6,1,660.9,85.6
FF,func,4,6,2,599.0,88.6
FF,func,4,6,3,624.7,78.5
FF,func,4,6,4,595.1,118.3
FF,func,4,6,5,602.2,111.8
FF,func,4,6,6,612.6,108.5
FF,func,4,6,7,636.1,109.5
FF,func,4,7,0,write,write
FF,func,4,7,1,write,write
FF,func,4,7,2,write,write
FF,func,4,7,3,write,write
FF,func,4,7,4,write,write
FF,func,4,7,5,write,write
FF,func,4,7,6,write,write
FF,func,4,7,7,write,write
