Run 33: the slice routed with its input registers on the main tree
===================================================================

Run 33 is ``make -j 2 signoff FLOW_THREADS=8 SIGNOFF_JOBS=6`` in the
clean clone of run 32, HOME unset, on commit 8dbefba (the RTL of 9e43a0a).
It started again from the slice's tree stage and gave the trial's figures
of run 32 line for line up to the repaired global routes. It then routed
the slice and ran its post-route rounds. It was stopped in the second
round's detailed route, because run 34 on new RTL had reached its own
detailed route and the two routes together (29 GB and 25 GB at peak)
would not fit the machine's 47 GB. No view, GDS or sign-off came from it.

Stages
------

The detailed route took 58 minutes at eight threads and ended its ten
passes with 156 markers (run 29: 6). The post-route rounds read::

    eco: before repair, setup WNS -48.1 ps, TNS -176.8 ps at ss, hold WNS -11.4 ps at ff
    eco: after repair, setup WNS -3.2 ps, TNS -3.2 ps at ss, hold WNS 0.1 ps at ff, on the parasitics read
    eco: 243 cells added, 93054 kept in place
    eco_route: attempt 1 stopped at u_window/gen_active\[2\].u_bank.u_macro/wdata_in[5] without an access point
    eco_route: attempt 2, wires taken off 1262 more nets of 817 cells beside 279 new and resized cells
    eco_route: 81 detailed route markers (eco1_drc.rpt)
    eco: round 2 on eco1.odb
    eco: before repair, setup WNS -25.9 ps, TNS -31.9 ps at ss, hold WNS -13.8 ps at ff
    eco: after repair, setup WNS 0.0 ps, TNS 0.0 ps at ss, hold WNS 0.3 ps at ff, on the parasitics read

The first round's extraction (-25.9 ps, hold -13.8 ps) is the last timing
of a routed database in this run.

Router markers
--------------

The markers lie in two places. Of the route's 156, 143 sit in the port
strip at x = 90 to 110 um, y = 0 to 10 um, where the ``fill_data``
inputs enter: the nets named in them are repair buffers' nets (121),
``fill_data`` and its port registers, the copier's fill registers and the
output beat stage. The other 13, and 46 of the first round's 81, sit at
x = 80 to 90 um, y = 40 to 50 um, at the pin edge of ring bank 2, where
run 31 left its 15. By type the route's markers are end-of-line keep-outs
on M2 to M4 (69), spacing on M3 (17), shorts on M2 and M3 (16) and V3 cut
spacing (10)::

    violation type: Short
        srcs: net:u_copier/u_output/folded\[31\] net:u_copier/u_output/net11872
        bbox = (85.0320, 47.9650) - (85.0500, 48.0290) on Layer M3

The repair buffers' nets point at the input hold repair that the minimum
input delay of commit 1e8ea5e calls for, whose buffers stand next to the
pins in the strip that also holds the output registers. This was not
traced further on this RTL.

Not run
-------

The second round's route, the views, the GDS and the sign-off of either
level. The top did not start its floorplan.
