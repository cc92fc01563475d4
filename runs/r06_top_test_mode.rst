r06: top placement with test_mode held in the flow
==================================================

r05 left 74 endpoints on the top's maximum-delay bounds, worst -279.2 ps,
nearly all from ``rst_fabric_n`` through the ``test_mode`` bypass of the east
end's reset synchronizer into the egress FIFO. ``test_mode`` selects only that
bypass and reaches no clock gate, so holding it at 0 in the flow loses no
shift hold repair (review R6 concerns ``scan_en``). The flow's SDC now holds
it, and the reset bound is the mode's core period, since in the shift mode the
bypass is live and the tester drives the resets as static inputs. Both
``signoff run --early`` checks (sdc, constrained, exceptions) pass at both
levels with the change.

Placed timing of the top at the slow corner::

    slow  clk_core      max  worst      0.7 ps  total        0.0 ps  failing endpoints 0
    slow  clk_fabric    max  worst     12.6 ps  total        0.0 ps  failing endpoints 0
    slow  all           max  worst    -29.0 ps  total      -58.0 ps  failing endpoints 2

The two remaining misses are the wires that must cross the strip: the raw
``rst_fabric_n`` from the west edge to the east end's reset synchronizer
(972 ps against 943) and the east end's fabric-ready level to the core's
synchronizer at the west end (950.9 ps against 922). Both are chains of ten
buffers at about 70 ps a hop, on the estimate before global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_core``
     - ``clk_fabric``
     - Maximum-delay bounds
   * - r05
     - +17.2 ps
     - +65.1 ps
     - -279.2 ps, 74 endpoints
   * - r06
     - +0.7 ps
     - +12.6 ps
     - -29.0 ps, 2 endpoints

The same commit's tile SDC drops the flow's setup exception on ``test_mode``,
which the tile never reads. The tile was placed again in the clean-checkout CI
run of commit 5a5a819 (r07 in the run table)::

    slow  clk_core      max  worst      0.8 ps  total        0.0 ps  failing endpoints 0
    fast  clk_core      min  worst     -9.9 ps  total    -1742.6 ps  failing endpoints 250

Its worst path is now the window position stepping in extension unit 3
(``issue_slot`` to ``issue_word``), and the query-length compare of r05 is no
longer the worst. The margin is 0.8 ps, so the compare stays a candidate for a
registered last query position.
