* Stack rule cases for the cell list

* Four NMOS in series: must be removed
.SUBCKT NAND4x1_ASAP7_75t_R A B C D VDD VSS Y
MN0 Y A n1 VSS nmos_rvt w=81.0n l=20n nfin=3
MN1 n1 B n2 VSS nmos_rvt w=81.0n l=20n nfin=3
MN2 n2 C n3 VSS nmos_rvt w=81.0n l=20n nfin=3
MN3 n3 D VSS VSS nmos_rvt w=81.0n l=20n nfin=3
MP0 Y A VDD VDD pmos_rvt w=54.0n l=20n nfin=2
MP1 Y B VDD VDD pmos_rvt w=54.0n l=20n nfin=2
MP2 Y C VDD VDD pmos_rvt w=54.0n l=20n nfin=2
MP3 Y D VDD VDD pmos_rvt w=54.0n l=20n nfin=2
.ENDS

* Scan master stage with a clocked keeper: three in series, so it stays.
* Counted along the longest chain, VDD to the keeper's inner node is four.
.SUBCKT SDFHx1_ASAP7_75t_L CLK D SE SI QN VDD VSS
MP0 clkn CLK VDD VDD pmos_lvt w=54.0n l=20n nfin=2
MN0 clkn CLK VSS VSS nmos_lvt w=54.0n l=20n nfin=2
MP1 clkb clkn VDD VDD pmos_lvt w=54.0n l=20n nfin=2
MN1 clkb clkn VSS VSS nmos_lvt w=54.0n l=20n nfin=2
MP2 sen SE VDD VDD pmos_lvt w=27.0n l=20n nfin=1
MN2 sen SE VSS VSS nmos_lvt w=27.0n l=20n nfin=1
MP3 pu1 sen VDD VDD pmos_lvt w=81.0n l=20n nfin=3
MP4 pu1 D VDD VDD pmos_lvt w=81.0n l=20n nfin=3
MP5 pu2 SE pu1 VDD pmos_lvt w=81.0n l=20n nfin=3
MP6 pu2 SI pu1 VDD pmos_lvt w=81.0n l=20n nfin=3
MP7 mh clkb pu2 VDD pmos_lvt w=81.0n l=20n nfin=3
MN3 pd1 sen VSS VSS nmos_lvt w=81.0n l=20n nfin=3
MN4 pm D pd1 VSS nmos_lvt w=81.0n l=20n nfin=3
MN5 pd2 SE VSS VSS nmos_lvt w=81.0n l=20n nfin=3
MN6 pm SI pd2 VSS nmos_lvt w=81.0n l=20n nfin=3
MN7 mh clkn pm VSS nmos_lvt w=81.0n l=20n nfin=3
MP8 ms mh VDD VDD pmos_lvt w=27.0n l=20n nfin=1
MN8 ms mh VSS VSS nmos_lvt w=27.0n l=20n nfin=1
MP9 kp ms VDD VDD pmos_lvt w=27.0n l=20n nfin=1
MP10 mh clkn kp VDD pmos_lvt w=27.0n l=20n nfin=1
MN9 kn ms VSS VSS nmos_lvt w=27.0n l=20n nfin=1
MN10 mh clkb kn VSS nmos_lvt w=27.0n l=20n nfin=1
MP11 QN ms VDD VDD pmos_lvt w=81.0n l=20n nfin=3
MN11 QN ms VSS VSS nmos_lvt w=81.0n l=20n nfin=3
.ENDS

* Deliberately bad scan master: an enable joins the mux stack, which makes
* four PMOS in series. The rule must remove it, and the survivor check must fail.
.SUBCKT SDFHx1_ASAP7_75t_R CLK D EN SE SI QN VDD VSS
MP0 clkn CLK VDD VDD pmos_rvt w=54.0n l=20n nfin=2
MN0 clkn CLK VSS VSS nmos_rvt w=54.0n l=20n nfin=2
MP1 clkb clkn VDD VDD pmos_rvt w=54.0n l=20n nfin=2
MN1 clkb clkn VSS VSS nmos_rvt w=54.0n l=20n nfin=2
MP2 sen SE VDD VDD pmos_rvt w=27.0n l=20n nfin=1
MN2 sen SE VSS VSS nmos_rvt w=27.0n l=20n nfin=1
MP3 pu1 sen VDD VDD pmos_rvt w=81.0n l=20n nfin=3
MP4 pu1 D VDD VDD pmos_rvt w=81.0n l=20n nfin=3
MP5 pu2 SE pu1 VDD pmos_rvt w=81.0n l=20n nfin=3
MP6 pu2 SI pu1 VDD pmos_rvt w=81.0n l=20n nfin=3
MP12 pu3 EN pu2 VDD pmos_rvt w=81.0n l=20n nfin=3
MP7 mh clkb pu3 VDD pmos_rvt w=81.0n l=20n nfin=3
MN3 pd1 sen VSS VSS nmos_rvt w=81.0n l=20n nfin=3
MN4 pm D pd1 VSS nmos_rvt w=81.0n l=20n nfin=3
MN5 pd2 SE VSS VSS nmos_rvt w=81.0n l=20n nfin=3
MN6 pm SI pd2 VSS nmos_rvt w=81.0n l=20n nfin=3
MN7 mh clkn pm VSS nmos_rvt w=81.0n l=20n nfin=3
MP8 ms mh VDD VDD pmos_rvt w=27.0n l=20n nfin=1
MN8 ms mh VSS VSS nmos_rvt w=27.0n l=20n nfin=1
MP9 kp ms VDD VDD pmos_rvt w=27.0n l=20n nfin=1
MP10 mh clkn kp VDD pmos_rvt w=27.0n l=20n nfin=1
MN9 kn ms VSS VSS nmos_rvt w=27.0n l=20n nfin=1
MN10 mh clkb kn VSS nmos_rvt w=27.0n l=20n nfin=1
MP11 QN ms VDD VDD pmos_rvt w=81.0n l=20n nfin=3
MN11 QN ms VSS VSS nmos_rvt w=81.0n l=20n nfin=3
.ENDS
