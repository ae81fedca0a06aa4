commit,date,place_wns,place_margin,cts_wns,cts_margin,route_wns,route_margin,extracted_wns,place_difference,cts_difference,route_difference
0721ad7,2026-12-25 19:53 UTC,-8.6,40.0,3.5,20.0,-75.2,-20.0,-106.2,57.6,89.7,51.0
bcb66b2,2026-12-25 23:02 UTC,-13.7,40.0,21.9,20.0,-31.1,-20.0,-2.6,-51.1,4.5,-8.5
843fe13,2026-12-26 00:51 UTC,49.2,40.0,5.4,20.0,-43.5,-20.0,-18.7,27.9,4.1,-4.8
d5b854f,2026-12-26 06:05 UTC,-23.0,40.0,21.5,20.0,7.1,5.0,-137.3,74.3,138.8,139.4
d5b854f,2026-12-26 06:25 UTC,-23.0,40.0,21.5,20.0,7.1,5.0,21.5,-84.5,-20.0,-19.4
6099398,2026-12-26 11:27 UTC,-23.0,-45.0,23.9,0.0,0.8,-15.0,24.0,-2.0,-0.1,-8.2
ee89ece,2026-12-26 16:06 UTC,-23.0,-45.0,23.9,0.0,0.6,-15.0,26.3,-4.3,-2.4,-10.7
1bb2829,2026-12-26 21:17 UTC,-23.0,-45.0,23.9,0.0,0.6,-15.0,26.3,-4.3,-2.4,-10.7
62b92b1,2026-12-27 04:26 UTC,38.5,-45.0,20.2,0.0,1.1,-15.0,12.1,71.4,8.1,4.0
1bf43fa,2026-12-27 18:04 UTC,79.1,26.0,13.8,8.0,15.5,-11.0,-12.3,65.4,18.1,38.8
8894e59,2026-12-27 23:40 UTC,62.1,26.0,25.3,8.0,3.3,-11.0,16.9,19.2,0.4,-2.6
c1590fc,2026-12-28 07:39 UTC,62.1,26.0,22.9,8.0,8.1,-11.0,13.9,22.2,1.0,5.2
aa3f5e6,2026-12-28 22:20 UTC,62.1,26.0,23.4,8.0,8.6,-11.0,24.1,12.0,-8.7,-4.5
1ac4450,2026-12-29 11:51 UTC,62.1,26.0,23.4,8.0,8.9,-11.0,23.7,12.4,-8.3,-3.8
728a4af,2026-12-30 07:31 UTC,62.1,26.0,23.4,8.0,8.9,-11.0,18.6,17.5,-3.2,1.3
