Top global route without overflow
=================================

This run took the tree database of run 18t through global route and the
repair stage after it (``make top-groute`` and ``make top-groute-repair``
at four threads), with one change: the top's global route keeps no derate
on M4.

Cause and fix
-------------

The 47 units left in run 18t lay on horizontal edges in the two columns of
gcells under the M7 straps at x = 338.58 and 349.38 um, y = 235 to 272 um,
one to three units an edge (``sce_top_congestion_18t.png``). Each strap
joins the spine's rails of its net through a via stack from M2 to M7. The
stack's M4 pad (0.51 by 0.024 um) and M6 wire (0.52 by 0.054 um) sit on
every rail of that net, once in every 0.54 um, so the spine loses about a
track of M4 and one of M6 in every row at each strap, on top of the tenth
of M2 to M4 that the router held back. That derate is kept for pin access,
and at the top M4 carries no cell pins. The spine's own ports are on M4
and M6 at the die edge, far from the straps in the middle.

``flow/scripts/groute.tcl`` now holds back a tenth of M2 and M3 at the top
and nothing from M4 up. The slice keeps its own derates.

Results
-------

::

    M2             2403878        460122           19.14%             0 /  0 /  0
    M4             2516103        787859           31.31%             0 /  0 /  0
    M6             2938344        413835           14.08%             0 /  0 /  0
    Total         16916339       2361945           13.96%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:03:18
    groute: before repair, setup WNS -42.2 ps, TNS -129.1 ps at ss, hold WNS -2.1 ps at ff
    [INFO RSZ-0032] Inserted 497 hold buffers.
    groute: setup WNS 2.3 ps, TNS 0.0 ps at ss
    groute: hold WNS 9.8 ps at ff
    groute_repair: setup WNS 2.3 ps, TNS 0.0 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

The router moved demand from M2 and M6 onto M4, and the incremental routes
after each repair wrote no congestion. The whole stage took 12.7 minutes
and the repair stage 5.3 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 14t
     - Run 18t
     - This run
   * - Global route overflow, ten iterations
     - 115
     - 47
     - 0
   * - Setup WNS at ss on the global routes, before repair (ps)
     - -367.6
     - -65.7
     - -42.2
   * - Hold WNS at ff on the global routes, before repair (ps)
     - -39.0
     - -7.7
     - -2.1
   * - Setup and hold WNS after the repair stage (ps)
     - 
     - 
     - 2.3 and 10.0

Clock gates
-----------

To separate the branch change from the repair, the tree was also built
with the earlier trunk script on the placement of run 18t, and both trees
were timed before any repair. The plain registers were clocked at 777 to
805 ps on average in each column at ss.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, tree before repair
     - Earlier trunk
     - Small gates on their own branch
   * - Small gates (256), gate clock mean at ss (ps)
     - 657.3
     - 704.7
   * - Their registers, mean and range at ss (ps)
     - 731.7 (700.8 to 753.5)
     - 778.3 (761.6 to 790.0)
   * - Large gates (30), their registers, mean at ss (ps)
     - 779.7
     - 751.1
   * - Failing gating checks, TNS at ss (ps)
     - 36, -3,944.1
     - 36, -2,355.0
   * - Worst order FIFO gate (ps)
     - -154.9
     - -96.1
   * - ``m_axis_tready`` to the output port gate (ps)
     - -200.1
     - -185.6

The small gates' registers now fall among the plain ones. The large gates'
registers moved 29 ps earlier, because their column nets lost most of
their sinks, and that is left for the next tree. The setup repair after
the tree closed every gating check. The worst after the stage is
``m_axis_tready`` into the output port gate at +13.0 ps, where repair
shortened the enable's logic from 475 to 305 ps. Its input delay of 530 ps
counts from the mean clock arrival, about 270 ps after that gate's clock,
so this check keeps little margin at any later stage.

Not run
-------

Shift mode setup, flat timing and sign-off. The slice's views rest on its
clock tree database with estimated wires, so every figure is an estimate.
