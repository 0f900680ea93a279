Extraction correlation
======================

In release 1.1 the sign-off read 23.4 ps less setup slack than the flow's
timer on ``u_east.east_prob[131]``, fed from tile 8's ``out_prob[3]``, and
that one endpoint set the top's guard band for the leakage recovery. At
800 ps such a gap is 3% of the period, so its cause was traced before the
1250 grade's guard bands were set.

The path in both timers
-----------------------

The same path on release 1.1's layout (build of commit ``d16714c``), setup
at SS, read by the flow's timer on the flow's SPEF and by the sign-off run
of ``palmas_smx_leakage`` on its own extraction:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Flow (ps)
     - Sign-off (ps)
     - Difference
   * - Launch clock at the tile's pin
     - 280.8
     - 289.7
     - +8.9
   * - Tile arc ``clk`` to ``out_prob[3]``
     - 594.9
     - 594.3
     - -0.6
   * - Seven repeaters to the east stage
     - 465.5
     - 488.0
     - +22.5
   * - Capture clock at ``east_prob[131]``
     - 1430.5
     - 1439.0
     - +8.5
   * - Slack
     - +39.7
     - +16.3
     - -23.4

The tile's arc is the same in both, and the clock's difference cancels at
the two ends. The gap lies in the repeater chain: each stage is 3 to 5 ps
slower at sign-off, and each of its nets carries 6 to 10% more
capacitance there (for example the last net, ``net11152``: 8.46 fF in the
flow's SPEF, 9.01 fF at sign-off).

Cause
-----

The two SPEFs come from different extractors with the same rules file
(``rcx_patterns.rules``): the router's own extraction in the flow's final
report, and OpenROAD's ``extract_parasitics`` in the sign-off. They split a
net's capacitance differently. On ``net11152`` the flow has 6.5 fF to
ground and 1.9 fF of coupling, the sign-off 5.9 fF and 3.1 fF. The sign-off
also gives each via layer its own resistance, which the flow's extraction
takes from the technology LEF; on this net the total resistance agrees
within 1%, so that part does not matter here.

Over the 1250 grade's first routed top (before the leakage recovery and
before its pins were taken from release 1.1's LEF), comparing every net of
more than 2 fF in both SPEFs (11,515 nets):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Sign-off over flow, total C: median
     - 90th percentile
     - Largest
     - Coupling share, flow
     - Coupling share, sign-off
   * - Over 2 fF
     - 11,515
     - 0.931
     - 1.013
     - 1.188
     - 0.48
     - 0.64
   * - Over 8 fF
     - 5,268
     - 0.941
     - 1.021
     - 1.156
     - 0.51
     - 0.65

Most nets read less capacitance at sign-off, but a tail of about a tenth
reads more, up to 19%. Those are nets with a large share of coupling, such
as the probability bus that runs the length of the spine in parallel
tracks. A path made of several such nets collects the difference stage by
stage, as ``east_prob[131]`` did.

On the grade's final routed top, before the recovery, the repair at 800 ps
had put more and stronger repeaters on the east-bound bus, and its paths
read within 4.2 ps of the sign-off (518 ``east_prob`` endpoints). Over all
16,884 endpoints the flow's timer reads at most 5.9 ps more setup slack than
the sign-off (3.8 ps among the endpoints with less than 200 ps of slack),
and at most 17.8 ps more hold slack.

Margins
-------

The flow's timing repair keeps a setup margin of 0 ps. It never takes a
path down towards a bound, it only repairs misses, so the sign-off's lower
slack shows up only where the flow's slack is already small, and the
sign-off's own slack check judges those. The step that does take slack down
to a bound is the leakage recovery, so its guard bands carry the
correlation:

* Top, setup: 9 ps, the 5.9 ps measured on the grade's routed top plus the
  2.9 ps by which release 1.1's swaps along ``east_prob[131]`` widened the
  gap (21.4 ps before, 24.3 ps after).
* Top, hold: 18 ps, the 17.8 ps measured, rounded up.
* Tile: 4 ps setup and 11 ps hold, measured the same way on the routed
  tile (1.6 and 10.3 ps; 3.2 ps at setup on the grade's first layout).

The reasons stand beside the bands in ``flow/eco/vt_swap.tcl``.
Extracting the flow's final SPEF with the sign-off's extractor would remove
the gap at its source. It was not tried, since the router's extraction did
not fail and the project runs the open tools only where its own tools were seen to
fail.
