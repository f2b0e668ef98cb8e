===========================================
Run 7: clock tree without latency balancing
===========================================

Run 5's idle power was 17.7% of full load, with 4.19 of its 7.27 mW in the 330 delay buffers
that the tree builder adds to balance shallow branches against deep ones. Those buffers sit
ahead of the clock gates and switch in every cycle. Run 7 is run 6 with the tree built by
``clock_tree_synthesis -no_insertion_delay``, which adds none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
   * - power at slow: full, partial, idle
     - 35.02, 13.95 (39.8%), 3.15 mW (9.0%): both ratios met
   * - hold buffers after the tree
     - 1,807 (run 6: 941)
   * - setup, slow
     - -0.665 ns, one endpoint (the lane 5 SRAM address gate)
   * - sign-off ``clocks``
     - port skew 1.16 ns at slow against 0.5 ns: 496 of 520 port registers over

Without balancing, the port registers (IN, OUT, strobe control) hang close to the root, 1.1 to
1.9 ns at the slow corner, while most registers sit two gates deep. They are then more than
0.5 ns from the mean arrival, which sign-off does not allow. The next run kept balancing with
smaller buffers instead.
