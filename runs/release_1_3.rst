Release 1.3
===========

The release commit is 7e78e0f. The partition's sign-off ran in a fresh clone of
9b37ece, and the top's in the same clone moved on to 7e78e0f, whose only change to
what either level builds is the load repair in the top's ECO stage
(``flow/spi4rx/eco.tcl``). The partition's layout, views and sign-off inputs are the
same at both commits, byte for byte for the routed DEFs. Later commits add records,
documents and bench cases that the sign-off bench does not compile.

``make signoff SIGNOFF_ARGS=--record`` started at 19:00 on a clone of 9b37ece with an
empty ``build/``: both levels laid out on the compact outline from the 1.3 tree, both
routed netlists proven equivalent to it, and the whole sign-off command on
``spi4rx_port_compact``, which ended SIGNOFF PASS at 20:37 and wrote its figures to
``runs/signoff.csv``. The top's run then failed ``electrical`` on one pin
(``runs/release_1_3/first_spi4rx_compact.log``)::

    FAIL  electrical   17 of 19 items passed, 276 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew20548/X 319.6 fF (at most 300)

A repair buffer on a read bus wire of the band, ``sg13g2_buf_1``, drove 319.6 fF on
sign-off's extraction, and the ECO stage repaired timing only. That run was stopped at
20:57 with 13 checks done. The top's ECO stage now sizes drivers again with a
capacitance margin of 15 % after the timing repair (16 violations at the margin, 6
drivers resized, 10 buffers inserted, the flow's setup and hold unchanged at +0.01
and +0.09 ns, 0 router violations), and ``signoff run --only electrical,slack`` on
the working build passed before the commit. The clone took 7e78e0f, rebuilt the top's
ECO stage, GDS and both equivalences (the partition's files did not change), and ran
the rest of ``make signoff`` from 20:58: the top's whole sign-off with ``--record``,
then flat timing, the measures, the scan flush and the unit benches and four-state
checks of both trees.

The run used ``--record``, which does not combine with the release bars
(``--release``). The kit's extra DRC rules therefore ran on the partition within its
``drc`` check; the top's configuration leaves them out.

Verdicts
--------

The command's printed summary of each run is kept in ``runs/release_1_3/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks
   * - ``spi4rx_port_compact`` (9b37ece)
     - SIGNOFF PASS
     - 29 passed, ``drc`` with the kit's extra rules; figures recorded; not applicable:
       frozen, rebuilt, levels, faults
   * - ``spi4rx_compact``, first run (9b37ece)
     - stopped
     - ``electrical`` failed on one pin (above); 12 others passed before the stop
   * - ``spi4rx_compact`` (7e78e0f)
     - SIGNOFF FAIL
     - 28 passed; failed: ``mutants`` (80 % of 30 against 85 %); open: ``goals`` (die
       area 9.80 mm2, a pending row); figures recorded

The top's mutant check left six survivors, all in the partitions' RTL: status_gen's
``tail_q`` reset value, lane_front's training-word detect on RCTL, a queue offset bit
of lane_deskew and lane_align's ``verify_left[1]``, which are logic of 1.3, and
``rx_online`` in port_link's ``rx_ptr_sync_rst`` and a bit of a vote_total bin, which
the 1.2 run had also left. The 1.3 cases that reach the new logic run in ``make
mends-bench`` and are not compiled into the sign-off bench. Copies of the tree with
each mutation in every instance (not the single instance that the check mutates)
show ``payload_marker`` and ``stale_rctl`` catching the RCTL detect and ``workload``
the queue offset, while no case catches the ``tail_q``, ``verify_left`` and
``rx_online`` mutants. The item is now a pending row (``spi4rx_compact:mutants:all``),
so CI's mutant run reads OPEN. The partition's own run caught 90 % and 90 %; of its
five survivors, ``set_done`` stuck at 0 fails the set check of ``make mends-unit``,
three in the new set and hold logic fail ``stale_rctl``, ``far_move_repeat`` and
``flawed_training`` (added after the run, 38a11dd), and the vote threshold's bit 11
stuck at 0 is equivalent, since a window holds at most 1,024 transitions and the
threshold stays at or below 1,153.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``spi4rx_port_compact``
     - ``spi4rx_compact``
     - release 1.2 (partition, top)
   * - setup slack, slow corner (ns)
     - +0.088
     - +0.019
     - +0.229, +0.129
   * - hold slack, fast corner (ns)
     - +0.095
     - +0.088
     - +0.086, +0.079
   * - clock skew, port skew (ns)
     - 0.187, 0.089
     - 0.260, 0.077
     - 0.209, 0.114; 0.267, 0.094
   * - clock slew at the typical corner (ps)
     - 58
     - 60
     - 63, 63
   * - static IR drop
     - 0.149 %
     - 0.197 %
     - 0.148 %, 0.166 %
   * - die area (mm2)
     - 1.994
     - 9.799
     - 1.994, 9.799
   * - placed cells, cell area (um2)
     - 78,862, 1,204,174
     - 43,396, 894,267 (top cells)
     - 75,189, 1,170,482; 44,196, 913,864
   * - synthesized cells (registers)
     - 63,128 (8,518)
     - 22,777 (9,165)
     - 59,324; 22,684
   * - mutants caught (all, control)
     - 90 %, 90 %
     - 80 %, 85 %
     - 96.7 %, 95 %; 90 %, 80 %
   * - line and branch coverage
     - 99.61 %, 99.01 %
     - 99.20 %, 98.49 %
     - 99.56 %, 99.16 %; 99.12 %, 98.14 %
   * - power at the workload (mW)
     - 90.9
     - 419.2
     - 89.6, 413.4

Project checks
--------------

The project's own checks ran on the sign-off extractions of both levels
(``runs/release_1_3/project_checks.log``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func mode, slow corner
     - **FAIL**: setup -0.509 ns, hold +0.203 ns
   * - flat timing, func mode, fast corner
     - hold +0.090 ns
   * - flat timing, shift mode
     - setup +23.772 ns, hold +0.203 ns (slow) and +0.090 ns (fast)
   * - measures
     - IR drop of both levels 0.35 % against 3 %; system clock across both levels
       2.198 to 2.626 ns at the slow corner (spread 0.428 ns, 0.5 ns in 1.2)
   * - scan flush
     - 6 partition chains and 32 top chains, 11,230 cycles each
   * - unit benches and four-state checks
     - 38 unit runs on the 1.0 RTL and 38 on the 1.3 tree pass, ``latency_edges`` 12
       within 12 on both; the four-state check passes on both
   * - ``make handoff`` in the same clone
     - 30 files and the MANIFEST, 1.3 GB, the check passes at both levels

The flat setup miss is the reset wire from ``sys_rst_n`` to the first stage of
``u_port3``'s system reset synchronizer, which the constraints bound to one period::

    u_port3/u_sys_reset.stage1_q$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.07    6.57   -0.51 (VIOLATED)

It runs through the band on buffers with slews near 1 ns (``input19848``,
``rebuffer9239``, ``load_slew20767``, ``rebuffer16184``), 6.37 ns to the partition's
pin, where the top's own run, which ends the path at that pin, reads +0.50 ns. The
segment outputs that missed by 0.136 ns in release 1.2 pass (the sys_clk group's
worst flat path is +0.03 ns). The miss is left open.

Time
----

From 19:00 to 22:25 on 15 cores: the layouts of both levels and both equivalences
in 13 minutes, ``spi4rx_port_compact`` in 84 minutes with 10 jobs, the first top run
stopped after 20 minutes, the load repair and its check in about 15 minutes beside
it, the top's rebuild and equivalences in 2 minutes, ``spi4rx_compact`` in 78
minutes with 12 jobs, flat timing, measures, scan flush and unit benches in 3
minutes, and the hand-off in 2.

