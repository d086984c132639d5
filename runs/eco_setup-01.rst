eco_setup-01: the first setup ECO on the release layout
=======================================================

``make eco`` in a checkout of commit 8a83ff8, with the stages from synthesis to the finished layout
taken over from the release run (release-01: synth-04 to finish-03), whose inputs have the same
contents, so that each of them reported ``inputs unchanged``. The ECO stage ran first (eco-04, with
the write-through of commit 8a83ff8): it read the same extraction as eco-03, found nothing to
repair, changed no cell and copied the finished layout through. The setup ECO
(``flow/scripts/eco_setup.tcl``) then read that layout in a session of its own.

A first start stopped with signal 11 in the timer's property call after its first swap: the
script asked a path end, found before the swap, for its endpoint, and the swap had made that path
end stale. The script now keeps only the endpoint pins and finds each path again when its turn
comes. The second start, the run of this record, extracted the layout, read the extraction for
each corner and swapped two cells:

.. code-block:: text

   eco_setup: before slow setup -3.5 ps (TNS -3.5), hold 13.5 ps (TNS 0.0)
   eco_setup: before fast setup 382.4 ps (TNS 0.0), hold 2.3 ps (TNS 0.0)
   eco_setup: before 0 slew, capacitance or fanout violators
   eco_setup: round 1, 2 endpoints under 5 ps
   eco_setup: _129727_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_L, u_out_buf.g_256x128.u_macro/wd_in[78] setup -3.5 to 15.9 ps, hold through it 96.5 to 91.0 ps
   eco_setup: _129693_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_L, u_out_buf.g_256x128.u_macro/wd_in[82] setup 1.7 to 23.4 ps, hold through it 96.9 to 91.1 ps
   eco_setup: round 2, 0 endpoints under 5 ps
   eco_setup: 2 cells swapped
   eco_setup: after slow setup 11.9 ps (TNS 0.0), hold 13.5 ps (TNS 0.0)
   eco_setup: after fast setup 382.4 ps (TNS 0.0), hold 2.3 ps (TNS 0.0)
   eco_setup: after 0 slew, capacitance or fanout violators
   eco_setup: 0 endpoints still miss setup

The slack before the swaps is sign-off's to the tenth of a picosecond (signoff-03: -3.455 ps at the
same pin). Both paths start at ``g_lane[1].u_lane.ob_req`` and pass an RVT ``OA211x2`` of 76 and
90 ps at SS just before the four hold buffers that the stages before routing put in front of the
memory's write-data pins; the LVT twin has the same outline and pin shapes in the kit's LEF (the
two macros differ only in their threshold implant layers).

The layout of this run was not used. Its DEF wrote the 132,337 nets in 1,041,500 lines, against
2,978,915 for the finished layout, and its GDS was 151,264,774 bytes against 166,852,978: the
session had extracted the layout before writing it. A session that only read the finished layout
and extracted it wrote the same 1,041,500 lines (probe), and one that read and wrote it without
extraction wrote the 2,978,915 lines of the finished layout, identical. So extraction orders every
net's wires anew in the database; this is also what the ECO stage of release-01 did before it wrote
its copy, whose GDS lacked 31 M2 shapes (signoff-03). Fix (commit 2675d07): the setup ECO reads
the ECO stage's SPEF and does not extract, and the ECO stage writes its layout before its closing
extraction. The next run of both is part of signoff-04.
