Top on the slice's spread pins
==============================

This run took the top's frozen netlist (its synthesis is byte-identical to
run 20t's) from the floorplan to detailed routing on the slice abstract of
run 21, written from run 21's tree database
(``make slice-abstract FLOW_THREADS=4``, then
``make top-groute-repair FLOW_THREADS=6 -o build/sce_slice/sce_slice.lef``
and ``make top-route FLOW_THREADS=6 -o build/sce_slice/sce_slice.lef``,
on the flow of commit 0c9bf22). The ``-o`` keeps make from rebuilding
the slice's abstract while the slice's own run goes on in the same build
folder. The slice is 149.472 by 224.370 um (148.608 by 223.020 um in
run 20t), so the top's outline is 657.828 by 514.080 um.

::

    21t floorplan: cell area 8814.0 um2, row area 28147.8 um2, utilization 31.3%
    21t place: before timing repair, setup WNS -293.3 ps, TNS -2941.4 ps at ss
    21t place: setup WNS 14.4 ps, TNS 0.0 ps at ss
    21t place: hold WNS -65.5 ps at ff, ideal clocks
    21t cts: gated registers 15118, latency at ss 442.6 to 550.8 ps, mean 503.0 ps
    21t cts: before repair, setup WNS -552.0 ps, TNS -2113.0 ps at ss, hold WNS -61.5 ps at ff
    21t cts: setup WNS -30.6 ps, TNS -45.7 ps at ss
    21t cts: hold WNS 9.3 ps at ff
    21t groute: before repair, setup WNS -39.9 ps, TNS -555.5 ps at ss, hold WNS -38.7 ps at ff
    21t groute: setup WNS -1.3 ps, TNS -1.3 ps at ss
    21t groute: hold WNS -3.2 ps at ff
    21t groute_repair: setup WNS 3.1 ps, TNS 0.0 ps at ss
    21t groute_repair: hold WNS 10.0 ps at ff

Global route ended without overflow (total usage 14.28%; M4 31.86%,
M2 20.31%, M3 19.47%).
