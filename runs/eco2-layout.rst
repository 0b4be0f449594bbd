ECO layout of release 1.2
=========================

Release 1.2 is laid out by the stages of release 1.1 (``eco/*.tcl``), run on release
1.1's routed and repaired database (``build/cobh_rtm_eco/final.odb``) with release 1.2's
patched sources. ``make`` instantiates the stage chain once for each release, so release
1.1's chain runs with its own start database, patches, prefix and settings, and release
1.2's writes ``build/cobh_rtm_eco2``. The runs below used 6 layout threads on a machine
that also ran the testbench and CI.

What was replaced
-----------------

The resynthesis of the patched top with the top's settings was compared with release
1.1's final netlist::

    eco diff: 1592 registers released, 1635 resynthesized, 47 new, 4 gone
    eco diff: 5009 endpoints in both, 125 differ on 8192 random patterns
    eco diff: 4102 equal in structure, 782 to prove in ABC
    eco edit: 2358 cells removed, 2648 added, 47 of them flops, in 0 s
    eco place: 2648 new cells legalized, at most 93.997 um from their first place, 0 start cells moved

With the proofs, 205 endpoints differ, and 2,354 cells of release 1.1 are replaced by
1,774 new cells and 47 registers; the edit adds 827 isolation buffers (below). The
endpoints that differ are those of the new REFILL level and pop logic (``reserved``,
``inflight``, ``pop_pipe``, the boundary flops' ``rx_pop``), the credit windows and the
fill rule, the state machine's relock path, the peer word, ERRORS, and the finders of
patch 65 (the read-side flags, ``row_parity``, the write-side flags, the queue and
``ready_rows``). The four registers that are gone are the read side's old flag flops,
whose chains the edit joins around them. The 47 new flops take the nearest leaf of their
clock with room and are stitched into the chain of their neighbours.

Routing
-------

The first runs, with patch 60 alone and release 1.1's settings, left 1,662 to 5,182
violations after the incremental detailed route, all within about 40 x 40 um at x 180 to
220 um, y 100 to 140 um. Those rows, around the buffer's control logic between the
middle SRAMs, already hold release 1.1's added cells, and the new cells had been
legalized at the centre of their connections among them. Two settings of release 1.2's
chain closed the route, each taken from that picture:

- The new cells are legalized with one free site on each side, and an incremental
  global placement at a density of 0.7 spreads them before the detailed placement,
  while every start cell stays locked (``eco/place.tcl``).
- A start cell's new loads hang behind a buffer of their own (827 of them) while its net
  still drives start cells (``eco/edit.tcl``), so that repair does not buffer a start
  cell's net: with patch 60 alone it put two buffers on ``u_sequencer.rate[2]`` and cost
  release 1.1's finder paths about 70 ps.

With both, the repair left 4,349 nets to route, of which 909 had wires, and the router
closed in 27 s with a second round of 63 nets::

    eco repair: slow corner setup wns -43.6 hold wns 33.5
    eco repair: fast corner setup wns 259.6 hold wns 9.4
    eco route: extracted setup wns 1.9 hold wns 10.9, 0 slew and 0 capacitance violations
    eco route: 0 violations after detailed route, in 27 s
    eco final: 0 violations in the final check of the routing
    slack eco: slow corner setup wns 9.1 tns 0.0, hold wns 35.6, worst setup endpoint u_buffer.credits[16]$_SDFF_PP1_/D

The layout tool's own extraction reads about 9 % more capacitance than sign-off's (run
record "Flat timing against sign-off on release 1.1's top"), so its slow-corner figure
lies below sign-off's.

Results
-------

Sign-off figures are from a whole ``signoff run signoff/cobh_rtm_eco2.toml`` on this
database (commit 1890daa); the own checks ran on the same database.

=======================================  =====================  =====================
Figure                                   Release 1.1            Release 1.2
=======================================  =====================  =====================
Cells added / removed / resized / moved  2,400 / 327 / 0 / 0    3,068 / 2,358 / 0 / 0
Nets routed again                        4,770                  7,291
Setup, func, SS / TT / FF                +20.7 / +196.0 /       +28.9 / +196.6 /
                                         +261.9 ps              +262.3 ps
Hold, func, SS / TT / FF                 +37.6 / +19.7 /        +35.0 / +20.1 /
                                         +10.3 ps               +10.3 ps
Setup, shift, SS                         +4,459.7 ps            +4,452.3 ps
Hold, shift, FF                          +11.6 ps               +12.4 ps
Flat timing, func setup (slow)           +20.4 ps               +28.9 ps
Flat timing, func hold (fast)            +9.9 ps                +9.9 ps
core_clk insertion, skew                 368.8 ps, 74.4 ps      367.7 ps, 73.5 ps
Idle power, standard cells               1.26 % of full load    1.30 % of full load
SLVT share, block (top)                  4.2 % (7.8 %)          4.2 % (6.7 %)
Logic cells, top (block)                 12,714 (149,746)       13,424 (150,456)
=======================================  =====================  =====================

Every figure is the worst slack over every endpoint of its kind, the paths to the output
ports (``scan_out``) included; at the typical and fast corners these are the paths from
``u_lane3/scan_out[0]`` to ``scan_out[9]``.

The slow corner misses the target of +40 ps. These paths stay below it:

.. list-table::
   :header-rows: 1

   * - Path (slow corner, sign-off)
     - Slack
     - Why the frozen layout holds it
   * - ``u_sequencer.buffer_clear`` to ``u_buffer.credits[16]``
     - +28.9 ps
     - Release 1.0's logic. The clear's net now also loads the new flops of patches 60
       and 65, and the capture clock is about 55 ps early against it.
   * - ``u_sequencer.active[5]`` to ``u_boundary7.rx_pop``
     - +34.9 ps
     - The pop logic that patch 60 replaced, built anew beside the start cells, which
       reach the boundary flops of all eight lanes.
   * - ``u_sequencer.buffer_clear`` to ``u_buffer.credits[15]``
     - +35.6 ps
     - As ``credits[16]``.
   * - ``u_buffer.reference_lane[1]`` to ``u_buffer.staged_com[0]``
     - +39.2 ps
     - The write side's select of the reference lane's flags, from boundary flops
       across the top.
   * - ``u_sequencer.active[5]`` to ``u_boundary1.rx_pop``
     - +39.6 ps
     - As ``u_boundary7.rx_pop``.

The start cells of these paths are locked by the ``[frozen]`` table, and the ECO does not
resize them (``cells_resized`` 0). Release 1.1's worst path, ``reference_lane`` to
``row_parity`` (+20.7 ps), is gone.

Sign-off run
------------

The whole run of ``signoff/cobh_rtm_eco2.toml`` on this database, without ``--record``,
took 74 minutes with 6 jobs beside the own checks::

    PASS  frozen       5 of 5 items passed, 181 s
    PASS  slack        45 of 45 items passed, 132 s
    PASS  bench        32 of 32 items passed, 1662 s
    PASS  gatesim      24 of 24 items passed, 2379 s
    PASS  drc          3 of 3 items passed, 3990 s
    PASS  mutants      2 of 2 items passed, 4420 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cobh_rtm_eco2: run once with --record, and commit it
    SIGNOFF FAIL cobh_rtm_eco2 (not signed off): 31 passed; failed: record; not applicable: antenna, faults

Every check but ``record`` passed, so release 1.2 needs a ``--record`` run and a release
run to be signed off. Figures of the run against release 1.1's (run ``clean-3``):

==================================  =====================  =====================
Figure                              Release 1.1            Release 1.2
==================================  =====================  =====================
Mutants, all / control              27 of 30 / 17 of 20    26 of 30 / 16 of 20
Coverage, lines / branches          97.7 % / 97.5 %        97.8 % / 97.6 %
Static IR drop, VDD / VSS           1.58 % / 1.56 %        1.57 % / 1.55 %
Power, workload, typical            114.9 mW               114.4 mW
==================================  =====================  =====================

One more mutant of each set survives on release 1.2 than on release 1.1; they have not
been looked at yet, and each needs a better test.

Goals
-----

The bounds in ``signoff/cobh_rtm_eco2.toml`` are this run's figures with about 10 % of
margin, as release 1.1's were: ``cells_added`` 3,400 (3,068), ``cells_removed`` 2,600
(2,358), ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 8,050 (7,291). A
run of the ``frozen`` and ``goals`` checks alone passed the frozen table with the 2,358
replaced cells as exceptions and the five size goals.

Not done
--------

The committed views in ``views/`` are still release 1.1's; ``make handoff`` has not been
run on release 1.2's database, so the ``rebuilt`` check compared release 1.1's views
with themselves. The figures have no ``--record`` rows in ``runs/signoff.csv`` yet.

Release 1.1's chain was run again in a copy of the build with the final shared scripts
and 6 threads: its difference script, every database and its final DEF, netlist and
SPEF are byte-identical to those of run ``clean-3``'s build. To keep ``make`` from
redoing the released stages of a checkout whose files are newer than its build, the
frozen flow scripts and release 1.1's ECO scripts are order-only prerequisites of their
stages, so a later change to a shared ECO script does not by itself rebuild release 1.1;
a clean ``make signoff`` does.

Other faults met on the way and fixed: the difference removed a buffer that a lockup
latch's scan path shared with logic, which left a net without a driver, so the
difference now keeps such cones; and the chain broke around consecutive removed
registers, so the edit now takes each removed register off its scan input. With patch
65, the variants without isolation buffers gave +3.9 ps at the slow corner, without the
spreading the route left 2,592 violations, and a repair margin of 45 ps gave -85.3 ps.
