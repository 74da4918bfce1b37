run,record,rtl_commit,stage_reached,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,core_um,result
synth-lanes16,first_synthesis.rst,7bb04ac,synthesis,51220,,,,,,20634,,LANES 16 chosen as nearest 50000 cells
synth-lanes8,first_synthesis.rst,7bb04ac,synthesis,45581,,,,,,19823,,kept for comparison only
grid-m8-core,supply_grid.rst,7bb04ac,floorplan,51220,,,,,,,284.31 x 142.56,failed: PDN-0179 with M8 over the logic band
place-1,first_placement.rst,7bb04ac,global placement,59945,-5.7,-14.9,,0.0998,,9289,284.31 x 142.56,within the -47 ps target
place-ring-regions,ring_regions.rst,7bb04ac,global placement,60754,-164.4,-8556.1,,,,,284.31 x 142.56,not kept
place-2,engine_accumulator.rst,f8b2764,global placement,60445,2.7,0.0,,,,9350,285.07 x 142.56,met; stage spreads 49.3 and 91.4 ps
