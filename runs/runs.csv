run,level,netlist cell area um2,outline um,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow gcells,DRC,core area um2,utilization,SLVT share,record
bank-place-1,tme_bank,7319.1,229.392 x 146.880,detailed placement,-137.3,-10804.7,4.1,66,not run,32885.0,0.5392,0.1020,bank-place-2.rst
bank-place-2,tme_bank,7242.0,228.096 x 146.880,detailed placement,-156.1,-6624.0,6.1,0,not run,32697.5,0.5395,0.0923,bank-place-2.rst
top-place-1,tme_top,7353.7,618.624 x 318.060,detailed placement,-657.7,-1076826.0,23.0,0,not run,196759.5,,0.0918,top-place-2.rst
bank-place-3,tme_bank,6732.8,186.192 x 173.880,detailed placement,-46.7,-583.2,3.5,317,not run,31602.0,0.5408,0.1030,top-place-2.rst
delivery-place-1,tme_delivery,6508.2,138.240 x 195.480,detailed placement,-101.9,-7307.0,4.7,0,not run,26307.0,0.5416,0.0817,delivery-place-3.rst
delivery-place-2,tme_delivery,6508.2,148.608 x 181.440,detailed placement,-400.0,-38287.8,5.6,0,not run,26255.2,0.5408,0.0720,delivery-place-3.rst
delivery-place-3,tme_delivery,6508.2,148.608 x 181.440,detailed placement,-377.1,-40863.3,1.3,0,not run,26255.2,0.5419,0.0831,delivery-place-3.rst
top-place-2,tme_top,7353.7,545.184 x 372.060,detailed placement,-234.4,-45076.0,24.3,0,not run,202841.2,,0.0643,top-place-2.rst
bank-place-4,tme_bank,6732.8,186.192 x 173.880,detailed placement,-56.0,-582.2,5.6,112,not run,31602.0,0.5401,0.0969,bank-place-5.rst
bank-place-5,tme_bank,6732.8,186.192 x 173.880,detailed placement,-45.3,-429.5,5.7,0,not run,31602.0,0.5407,0.0967,bank-place-5.rst
top-place-3,tme_top,7353.7,545.184 x 372.060,detailed placement,-221.9,-10077.7,23.5,0,not run,202841.2,,0.0719,top-place-5.rst
bank-place-6,tme_bank,6732.8,186.192 x 173.880,detailed placement,-45.6,-429.1,15.0,0,not run,31602.0,0.5413,0.0852,bank-place-6.rst
delivery-place-4,tme_delivery,6508.2,148.608 x 181.440,detailed placement,-387.5,-43830.3,11.0,0,not run,26255.2,0.5439,0.0456,bank-place-6.rst
top-place-4,tme_top,7353.7,545.184 x 372.060,detailed placement,-235.1,-53313.2,23.3,0,not run,202841.2,,0.0516,top-place-5.rst
top-place-5,tme_top,7353.7,545.184 x 372.060,detailed placement,-422.5,-225151.9,24.0,0,not run,202841.2,,0.0664,top-place-5.rst
delivery-place-5,tme_delivery,6508.2,148.608 x 181.440,detailed placement,-41.9,-1278.2,12.8,0,not run,26255.2,0.5416,0.0423,delivery-place-5.rst
top-place-6,tme_top,7353.7,545.184 x 372.060,detailed placement,-152.1,-2208.0,23.6,0,not run,202841.2,,0.0551,delivery-place-5.rst
bank-place-7,tme_bank,6725.9,186.192 x 173.880,detailed placement,-7.8,-17.7,10.3,0,not run,31602.0,0.5399,0.0533,top-place-8.rst
top-place-7,tme_top,7353.7,545.184 x 372.060,detailed placement,-138.7,-3900.0,21.0,0,not run,202841.2,,0.0536,top-place-8.rst
top-place-8,tme_top,7353.7,545.184 x 372.060,detailed placement,-205.1,-4036.7,21.7,0,not run,202841.2,,0.0535,top-place-8.rst
bank-route-1,tme_bank,6725.9,186.192 x 173.880,GDS,18.8,0.0,10.4,0,0 (router),31602.0,0.5529,0.1062,bank-route-1.rst
delivery-route-1,tme_delivery,6508.2,148.608 x 181.440,GDS,13.0,0.0,10.2,0,0 (router),26255.2,0.5521,0.0493,delivery-route-1.rst
bank-route-2,tme_bank,6725.9,186.192 x 173.880,GDS,36.5,0.0,10.1,0,0 (router),31602.0,0.5467,0.0796,bank-route-2.rst
top-place-9,tme_top,8081.7,545.184 x 372.060,detailed placement,-271.3,-3556.3,24.4,0,not run,202841.2,,0.0517,top-route-1.rst
top-route-1,tme_top,8081.7,545.184 x 372.060,GDS,27.6,0.0,9.9,0,0 (router),202841.2,,0.1437,top-route-1.rst
delivery-route-2,tme_delivery,6508.2,148.608 x 181.440,GDS,11.7,0.0,9.7,0,0 (router),26255.2,0.5500,0.0592,delivery-route-2.rst
bank-place-8,tme_bank,6568.1,184.896 x 173.880,detailed placement,7.4,0.0,15.0,0,not run,31379.4,0.5382,0.0264,bank-route-3.rst
bank-route-3,tme_bank,6568.1,184.896 x 173.880,ECO (stopped),-48.4,-66.6,10.3,0,40 (router),31379.4,0.5439,0.0525,bank-route-3.rst
bank-place-9,tme_bank,6568.1,184.896 x 173.880,detailed placement,-56.6,-356.7,15.3,0,not run,31379.4,0.5379,0.0350,bank-route-4.rst
bank-route-4,tme_bank,6568.1,184.896 x 173.880,GDS,34.6,0.0,10.7,0,0 (router),31379.4,0.5447,0.0579,bank-route-4.rst
top-place-11,tme_top,7909.2,542.592 x 372.060,detailed placement,-155.5,-1761.9,17.0,0,not run,201876.8,,0.0536,top-route-2.rst
top-route-2,tme_top,7909.2,542.592 x 372.060,GDS,10.3,0.0,10.7,0,0 (router),201876.8,,0.0935,top-route-2.rst
bank-place-10,tme_bank,7422.7,195.264 x 173.880,detailed placement,33.9,0.0,13.7,0,not run,33159.8,0.5387,0.0332,bank-route-5.rst
bank-route-5,tme_bank,7422.7,195.264 x 173.880,GDS,39.1,0.0,10.0,0,0 (router),33159.8,0.5451,0.0328,bank-route-5.rst
delivery-place-6,tme_delivery,6623.2,148.608 x 183.060,detailed placement,-110.0,-4156.5,12.9,0,not run,26492.4,0.5404,0.0356,bank-route-5.rst
delivery-route-4,tme_delivery,6623.2,148.608 x 183.060,GDS,1.0,0.0,11.0,0,0 (router),26492.4,0.5488,0.0365,bank-route-5.rst
delivery-route-3,tme_delivery,6623.2,148.608 x 183.060,GDS,1.0,0.0,11.0,0,0 (router),26492.4,0.5488,0.0365,delivery-route-3.rst
top-place-12,tme_top,7936.4,562.896 x 371.520,detailed placement,-115.4,-2737.8,17.3,0,not run,209127.1,,0.0601,top-route-3.rst
top-route-3,tme_top,7936.4,562.896 x 371.520,GDS,39.5,0.0,8.8,0,0 (router),209127.1,,0.0981,top-route-3.rst
top-route-4,tme_top,7936.4,562.896 x 371.520,GDS,10.9,0.0,8.6,0,0 (router),209127.1,,0.1025,top-route-4.rst
top-route-5,tme_top,7936.3,562.896 x 371.520,GDS,0.9,0.0,10.5,0,0 (router),209127.1,,0.1012,top-route-5.rst
delivery-place-7,tme_delivery,not recorded,148.608 x 185.220,detailed placement,-151.2,-6897.9,12.5,0,not run,26808.8,0.5406,0.0412,delivery-route-5.rst
delivery-place-8,tme_delivery,6603.4,148.608 x 185.220,detailed placement,-28.1,-231.6,13.4,0,not run,26808.8,0.5400,0.0322,delivery-route-5.rst
delivery-route-5,tme_delivery,6603.4,148.608 x 185.220,GDS,26.6,0.0,11.2,0,0 (router),26808.8,0.5481,0.0215,delivery-route-5.rst
bank-route-6,tme_bank,7422.7,195.264 x 173.880,GDS,39.1,0.0,10.0,0,0 (router),33159.8,0.5451,0.0328,signoff-1.rst
top-place-13,tme_top,not recorded,562.896 x 371.520,detailed placement,-95.9,-714.8,17.5,0,not run,209127.1,,,top-route-7.rst
top-route-6,tme_top,not recorded,562.896 x 371.520,GDS,14.2,0.0,10.1,0,0 (router),209127.1,,0.0985,top-route-7.rst
top-route-7,tme_top,not recorded,562.896 x 371.520,GDS,23.6,0.0,10.3,0,0 (router),209127.1,,0.0879,top-route-7.rst
top-place-14,tme_top,not recorded,562.896 x 371.520,detailed placement,-238.8,-3569.4,18.0,0,not run,209127.1,,0.0500,top-route-8.rst
top-route-8,tme_top,not recorded,562.896 x 371.520,GDS,5.9,0.0,10.0,0,0 (router),209127.1,,0.1092,top-route-8.rst
top-place-15,tme_top,not recorded,562.896 x 371.520,detailed placement,-243.5,-980.1,18.0,0,not run,209127.1,,0.0515,top-route-8.rst
top-route-9,tme_top,not recorded,562.896 x 371.520,GDS,26.1,0.0,10.3,0,0 (router),209127.1,,0.1103,top-route-8.rst
top-place-16,tme_top,not recorded,562.896 x 371.520,detailed placement,45.9,0.0,23.0,0,not run,209127.1,,0.0595,top-route-8.rst
top-route-10,tme_top,not recorded,562.896 x 371.520,GDS,0.4,0.0,10.4,0,0 (router),209127.1,,0.1124,top-route-8.rst
bank-route-7,tme_bank,8084.3,185.328 x 173.880,GDS,37.4,0.0,11.1,0,0 (router),31453.6,0.5475,0.0477,closure-1.rst
delivery-route-6,tme_delivery,7180.3,148.608 x 167.400,GDS,17.6,0.0,10.1,0,0 (router),24199.1,0.5568,0.0653,closure-1.rst
bank-route-8,tme_bank,8727.3,192.240 x 173.880,GDS,32.7,0.0,10.2,0,0 (router),32640.5,0.5474,0.0431,closure-1.rst
delivery-route-7,tme_delivery,7058.5,148.608 x 167.940,GDS,15.1,0.0,11.8,0,0 (router),24278.1,0.5500,0.0273,closure-1.rst
top-route-11,tme_top,not recorded,543.024 x 371.520,detailed route,24.2,0.0,7.2,0,15 (router) then 42 after the repair round,201744.3,,,closure-1.rst
top-route-12,tme_top,11626.4,556.848 x 371.520,GDS,29.9,0.0,9.8,0,0 (router),206880.2,,0.1281,closure-1.rst
top-route-13,tme_top,10908.1,556.848 x 371.520,GDS,2.6,0.0,10.1,0,0 (router),206880.2,,0.1002,closure-1.rst
bank-eco-1,tme_bank,8772.4,192.240 x 173.880,GDS,19.0,0.0,10.2,0,0 (router),32640.5,0.5488,0.0433,eco-1.rst
top-eco-1,tme_top,10908.2,556.848 x 371.520,GDS,2.6,0.0,10.1,0,0 (router),206880.2,,0.1002,eco-1.rst
bank-route-9,tme_bank,8795.7,192.672 x 173.880,GDS,31.5,0.0,10.2,0,0 (router),32714.7,0.5482,0.0352,closure-2.rst
delivery-route-8,tme_delivery,7058.5,148.608 x 167.940,GDS,15.1,0.0,11.8,0,0 (router),24278.1,0.5500,0.0273,closure-2.rst
top-route-14,tme_top,11224.2,557.712 x 371.520,GDS,-0.3 (port budgets 50 ps harder),-0.3,10.1,0,0 (router),207201.2,,0.1305,closure-2.rst
top-route-15,tme_top,11335.4,557.712 x 371.520,GDS,-27.4 (port budgets 50 ps harder),-206.1,5.1,0,0 (router),207201.2,,0.1489,signoff-10.rst
top-route-16,tme_top,11319.3,557.712 x 371.520,GDS,-1.5 (port budgets 50 ps harder),-1.5,3.7,0,0 (router),207201.2,,0.1352,signoff-11.rst
top-route-17,tme_top,11243.0,557.712 x 371.520,GDS,-4.1 (port budgets 50 ps harder),-8.4,6.7,0,0 (router),207201.2,,,signoff-11.rst
top-route-18,tme_top,11010.0,557.712 x 371.520,GDS,-24.4 (port budgets 50 ps harder),-40.5,10.3,0,0 (router),207201.2,,0.1048,signoff-11.rst
top-route-19,tme_top,11262.2,557.712 x 371.520,GDS,-39.5 (port budgets 50 ps harder),-1483.5,-13.3 (port budgets 30 ps harder),0,0 (router),207201.2,,0.1176,signoff-12.rst
top-route-20,tme_top,11120.2,557.712 x 371.520,GDS,-10.1 (port budgets 50 ps harder),-20.2,-13.4 (port budgets 30 ps harder),0,0 (router),207201.2,,0.1123,signoff-12.rst
top-route-21,tme_top,11076.5,557.712 x 371.520,GDS,0.0 (port budgets 50 ps harder),0.0,-11.3 (port budgets 30 ps harder),0,0 (router),207201.2,,,signoff-12.rst
top-route-22,tme_top,11087.1,557.712 x 371.520,GDS,-7.5 (port budgets 50 ps harder),-7.9,-32.2 (port budgets 30 ps harder),0,0 (router),207201.2,,0.1106,signoff-12.rst
top-route-23,tme_top,11362.4,557.712 x 371.520,GDS,-0.4 (port budgets 50 ps harder),-1.3,4.3 (port budgets 30 ps harder),0,0 (router),207201.2,,0.1251,signoff-14.rst
