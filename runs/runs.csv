run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,1e4fbf4,pdn,,,,,,
002,1e4fbf4,place,-31.4,-31.4,-7.0,0.0988,,11640.5
003,1e4fbf4,place,-42.4,-129.5,-6.6,0.0985,,11565.0
004,1e4fbf4,place,12.9,0.0,-7.6,0.0996,,11550.9
005,16f6f38+,place,-100.1,-337.8,-6.4,,,13865.2
006,16f6f38+,place,-96.8,-310.1,-6.3,,,13873.7
007,27b4f20+,grt,54.6,0.0,7.1,25,,15994.8
008,16f632b+,drt,48.2,0.0,8.0,39,2645,16280.3
009,16f632b+,drt,167.6,0.0,-8.2,37,2649,16322.5
010,16f632b+,drt,165.7,0.0,0.4,36,0,17339.5
011,e7556d1+,drt,108.3,0.0,-20.7,19,0,15952.0
012,e7556d1+,drt,55.5,0.0,9.9,26,0,16063.9
013,e7556d1+,signoff,112.0,0.0,3.9,26,,16063.9
014,e7556d1+,drt,52.6,0.0,7.8,24,0,16101.5
016,be45164+,drt,53.7,0.0,10.2,,0,16248.3
018,be45164+,drt,52.1,0.0,10.4,21,0,16359.5
019,be45164+,drt,37.9,0.0,9.7,24,0,16178.6
020,678b3f3+,drt,96.2,0.0,10.7,18,0,16298.7
021,3b68e89+,drt,66.0,0.0,10.7,,0,15384.3
022,3b68e89+,drt,29.4,0.0,10.4,4,0,15258.4
023,4690742+,drt,40.3,0.0,11.0,9,0,15148.9
024,4690742+,drt,51.3,0.0,10.7,5,0,15104.3
025,4690742+,signoff,62.8,0.0,9.6,5,,15104.3
026,4690742+,signoff,62.9,0.0,9.6,5,1,14936.0
027,4a06208,signoff,62.9,0.0,9.6,,,14936.0
031,8cfe77c,drt,31.0,0.0,11.2,12,0,14407.6
032,8cfe77c,signoff,,,,,,
033,21a5e0f,eco,55.6,0.0,9.9,7,0,14377.1
034,21a5e0f,signoff,64.0,0.0,9.8,,0,14200.0
035,b5c22b6,eco,43.9,0.0,10.9,5,0,14456.2
036,479e36d,signoff,49.8,0.0,10.9,5,0,14279.1
037,d1e0c56,signoff,49.8,0.0,10.9,5,0,14279.1
038,d1e0c56,analysis,49.8,0.0,10.9,5,0,14279.1
039,dc08957,eco,53.4,0.0,9.8,7,0,14688.4
040,372cd27,signoff,73.6,0.0,9.1,7,0,14509.9
041,35ae4d2,signoff,73.6,0.0,9.1,7,0,14509.9
042,35ae4d2,signoff,73.6,0.0,9.1,7,0,14509.9
043,9317664,eco,73.6,0.0,7.5,9,0,14527.1
044,0e741c4,signoff,73.6,0.0,7.5,9,0,14527.1
045,e0c852e,signoff,73.6,0.0,7.5,0,0,14527.1
046,a57d409,bench,,,,,,
047,67f1fd0,bench,,,,,,
048,60fbdd4,signoff,39.0,0.0,8.5,0,0,14681.0
049,74974ba,signoff,39.0,0.0,8.5,0,0,14681.0
050.01,37b09f8,grt,81.1,0.0,9.2,1,,14844.1
050.02,37b09f8,route,79.7,0.0,8.7,6,0,14664.1
050.03,37b09f8,cts,,,,,,
050.04,37b09f8,grt,56.3,0.0,8.1,6,,14830.7
050.05,37b09f8,grt,50.9,0.0,8.5,1,,14727.6
050.06,37b09f8,grt,22.6,0.0,8.3,0,,14763.5
050.07,37b09f8,grt,33.3,0.0,8.8,2,,14716.2
050.08,37b09f8,grt,9.6,0.0,8.0,3,,14331.0
050.09,37b09f8,grt,17.0,0.0,8.1,4,,14236.0
050.10,37b09f8,grt,140.8,0.0,8.0,4,,14466.3
050.11,37b09f8,route,40.9,0.0,,4,0,14276.9
050.12,37b09f8,grt,51.5,0.0,,1,,14193.9
050.13,37b09f8,place,,,,,,
050.14,37b09f8,final,46.0,0.0,10.1,2,0,13928.0
050.15,37b09f8,final,43.2,0.0,9.9,5,0,13830.1
050.16,a8587a5,grt,42.3,0.0,,1,,13807.3
050.17,37b09f8,grt,51.0,0.0,,3,,13800.2
050.18,a8587a5,grt,37.4,0.0,9.8,1,,13884.2
050.19,a8587a5,grt,43.8,0.0,9.8,0,,13884.7
050.20,a8587a5,final,44.4,0.0,9.9,2,0,13933.2
050.21,a8587a5,grt,44.5,0.0,9.8,1,,13886.3
050.22,a8587a5,final,45.0,0.0,9.9,0,0,13933.7
050.23,75e8362,final,44.8,0.0,9.8,0,0,13904.8
050.24,7453200,final,44.8,0.0,9.8,0,0,13904.8
051,7add7d8,signoff,57.8,0.0,9.7,0,0,13731.0
052,24f146c,signoff,57.8,0.0,9.7,0,0,13731.0
053.0,24f146c,timing at 1.0 GHz,-53.2,-25220.7,9.7,0,0,13731.0
053.1,91c6b5c,final,42.2,0.0,11.8,0,0,13898.4
054,e4d3668,signoff,50.5,0.0,11.2,0,0,13724.4
055,5e5b539,signoff,50.5,0.0,11.2,0,0,13724.4
056.0,a8d3684,global route stopped before repair,,,,1,,
056.1,a8d3684,global route stopped after repair,,,,1,,
056.2,ece5d05,final,45.2,0.0,9.6,0,0,13962.2
057,ab65ff3,signoff,53.8,0.0,9.2,0,0,13788.2
058,ce40ea3,source and gate-level checks,,,,,,
059,88d4818,signoff,53.8,0.0,9.2,0,0,13788.2
