run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,1e4fbf4,pdn,,,,,,
002,1e4fbf4,place,-31.4,-31.4,-7.0,0.0988,,11640.5
003,1e4fbf4,place,-42.4,-129.5,-6.6,0.0985,,11565.0
004,1e4fbf4,place,12.9,0.0,-7.6,0.0996,,11550.9
