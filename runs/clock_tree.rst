The top's clock tree behind the spine's gates
=============================================

The clean run of ``make signoff`` at commit ``290aeac``, the first with the
spine's clock gates, failed one item of the top's ``clocks`` check::

    fail port_skew/func/SS/clk: 0.050143 ns (at most 0.04545),
    u_west.skid_data[1050]$_DFFE_PP_/CLK at 0.6269, mean 0.5768;
    6 of 3879 port registers over

Diagnosis
---------

Timed at SS on that layout with its extracted SPEF, the clock of
``u_west.skid_data[1050]`` leaves the leaf buffer ``clkbuf_leaf_10_clk``
(BUFx12, 15 gates on it, 57.7 ps edge) at 543.3 ps (late derate), then
takes 59.1 ps through its gate ``clockgate$_350`` (ICGx1, 68 ps edge into a
4.2 fF load) and 60.4 ps through the BUFx2 that the tree builder put behind
the gate, which drives the six registers of that enable. A gate of the same
kind on another leaf, ``clockgate$_553``, took 27.5 and 31.3 ps. The gated
branches thus vary by about 60 ps after their leaves, and the six slowest
port registers came 50 ps after the mean. A script of our own (not
committed) that takes the port registers by name and the midpoint of their
early and late arrivals at SS found the same six registers, 51.5 ps from
the mean.

Runs
----

Each run laid out the top again from the same placement with only the
tree builder's options changed (``CTS_ARGS``), then took the port registers
at SS as above; figures from the flow's final report.

.. list-table::
   :header-rows: 1

   * - Tree options added to ``-max_skew 35``
     - Insertion at SS (mean)
     - Skew over registers
     - Port registers beyond 45.45 ps
     - Setup at SS / hold at FF
     - Hold buffers (tree + global route)
   * - none (commit ``290aeac``)
     - 564.4 ps
     - 63.6 ps
     - 6
     - +40.6 / +5.9 ps
     - 2,774 + 168
   * - ``-max_skew 20`` in place of 35
     - 564.4 ps
     - 63.6 ps
     - 6
     - +40.6 / +5.9 ps
     - 2,774 + 168
   * - ``-max_sink_slew 50``
     - 564.4 ps
     - 63.6 ps
     - 6
     - +40.6 / +5.9 ps
     - 2,774 + 168
   * - ``-max_sink_slew 40``
     - 653.2 ps
     - 55.3 ps
     - 0
     - +64.1 / +3.7 ps
     - 3,502 + 265
   * - no buffer below BUFx4
     - 629.4 ps
     - 63.6 ps
     - 6
     - -13.6 / +6.5 ps
     - 2,723 + 331
   * - ``-max_sink_slew 40`` and no buffer below BUFx4
     - 567.2 ps
     - 41.4 ps
     - 0 (all within 28.5 ps)
     - +33.8 / +5.5 ps
     - 2,461 + 297

A tighter skew bound and a slew aim of 50 ps left the tree as it was: the
tree builder already met both before routing. A 40 ps aim alone evened the
gated branches by building a deeper tree, which cost 89 ps of insertion and
800 hold buffers at the inputs. Taking the weak buffers away alone left the
gates' slow edges and missed setup. Both together keep the insertion and
give the gated branches strong drivers with sharp edges.

Change and result
-----------------

``CTS_ARGS`` in ``flow/palmas_smx/config.mk`` adds ``-max_sink_slew 40``
and a buffer list from BUFx4 up. The layout from the commit's settings
repeated the last row exactly. ``signoff run signoff/palmas_smx.toml
--only clocks,slack,electrical`` on it passed: clocks 16 of 16, slack 36 of
36 (setup +39.1 ps, hold +4.7 ps), electrical 13 of 13.
