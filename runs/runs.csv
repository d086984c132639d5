run,commit-or-note,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_area_um2,cells,notes
synth-01,working tree after 4f4672f,synth,,,,,,18214,142496,first synthesis of the full RTL; 25379 flops and 103 clock gates; core sized to 282.6 x 201.7 um
floorplan-01,working tree after f89b206,floorplan,-2008,-2630422,,,,18214,142496,floorplan repair_timing stopped at iteration 1490 with 1334 failing endpoints; REMOVE_ABC_BUFFERS set instead
floorplan-02,working tree after f89b206,floorplan,,,,,,,130994,power grid stopped: no room for an M9 pair over a code copy; strap offset now searched; 143003 cells less 12009 removed buffers
synth-02,9ef504c,synth,,,,,,14535,109444,shared LL/OF/ML table engine and the input unit's working bank; 23854 flops and clock gates; 21873 buffers and inverters; 12132 SLVT cells (11.1%)
place-01,e697775,global place,,,,,,,130951,stopped after 27 min in the timing-driven placer's repair_design; scan_en reached 25482 loads; enable tree now built after global placement
place-02,2b87a72,global place,,,,,,,101132,stopped after 8 min in the timing-driven placer's first repair_design with scan_en held off; placer now runs without timing
place-03,2b87a72,detailed place,-3004,-53863663,-12.5,,,16813,106563,first complete placement; flow SDC of 01:05; worst paths start at scan_mode under the 1.25 ns crossing bound; register-to-register WNS -291 ps and TNS -9233 ps over 67 endpoints; check_floorplan 92 passed 8 failed
place-04,fdb48a7,placement and setup repair,-31.5,-101.5,-9.9,,,16811,106551,make place_repair on the detailed placement: clk group WNS -381.9 ps before and -31.5 ps after repair_timing (func constraints; 4 endpoints below -10 ps); apb_presetn to apb_pready stays at -2819 ps (constraint conflict)
