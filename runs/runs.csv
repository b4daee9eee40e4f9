run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit_or_note
trial-taps2,subcarrier_eq,place,-80.8,-125,,,,4455,trial synthesis; three-multiplier solver lane
trial-taps3,subcarrier_eq,place,-22.8,-35,,,,5157,trial synthesis; three-multiplier solver lane
trial-taps4,subcarrier_eq,place,-69.6,-3038,,,,6626,trial synthesis; three-multiplier solver lane
place-1,subcarrier_eq,place,-22.6,-81,,,,5624,scan stitched by location; 55.2% after legalization
place-1,eq_group,place,-151.2,-856,-7.1,,,1278,partition abstract from its placement; reset bypass path in func
