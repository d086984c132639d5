run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_area_um2,cells,notes
synth-1,f89b206,synthesis,,,,,,18237,143003,first synthesis of the whole RTL at full size; 25383 flops and 103 clock gates; 24933 buffers and inverters; 15602 SLVT cells (10.9%)
