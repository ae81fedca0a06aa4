commit,date,place_wns,place_margin,cts_wns,cts_margin,route_wns,route_margin,extracted_wns,place_difference,cts_difference,route_difference
0721ad7,2026-12-25 19:53 UTC,-8.6,40.0,3.5,20.0,-75.2,-20.0,-106.2,57.6,89.7,51.0
