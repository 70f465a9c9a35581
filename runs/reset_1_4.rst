System reset across the levels
==============================

Release 1.3 left two faults on the system reset. Each partition sampled the raw
``sys_rst_n`` in its own synchronizer, so flat timing missed setup by 0.509 ns on the
wire from the pin through the band to ``u_port3/u_sys_reset.stage1_q`` (a maximum
delay of one period, ignoring clock latency). And an AXI ready raised at one
``axi_clk`` edge could still be high at the next, after the system reset had taken
effect on the ``sys_clk`` edge between them (``axi_reset``, a listed miss).

Change
------

The partitions now take the system reset from the top's synchronizer through one flop
each in the top (``port_rst_q``), and then through their own synchronizer. In scan
mode the top passes the pin. The partitions' registers therefore enter and leave reset
three ``sys_clk`` edges after the top's, and the wire across the band is a flop to
flop path of one period, timed at both levels. A three-flop chain in the top
(``bank_rst``) marks the same span, and ``axi_front`` raises a ready only while both
resets are low. The partition's RTL is unchanged, and its synthesized netlist came out
equal byte for byte, so its layout of release 1.3 stands.

A first try delayed the top's own system registers by the same three edges. It failed
two runs of the sign-off bench, which wants ``seg_valid`` low from the reset's fourth
edge::

    reset_min                BENCH FAIL at 23617390: seg_valid high during the system reset
    resets+slip_reset_sweep  BENCH FAIL at 6745070: seg_valid high during the system reset

So the top's logic keeps the synchronizer's timing. The reset can then take effect on
the ``sys_clk`` edge half an AXI period before an ``axi_clk`` edge, and no registered
ready can fall by then. Gating the readies on their way out misses the 5.8 ns AXI
output budget (release 1.3 record). ``axi_reset`` keeps its listed miss for the top's
logic, and a new line of the same case checks the register banks, read from the
partitions' synchronizers under ``SPI4RX_TB_PROBES`` in the project's runs only.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - this change (working build)
   * - flat setup, func, slow
     - -0.509 ns (``sys_rst_n`` to ``u_port3``)
     - +0.060 ns (``u_axi.axi_rdata[15]``)
   * - flat hold, func, slow and fast
     - +0.203, +0.090 ns
     - +0.203, +0.095 ns
   * - top's flow setup after the ECO stage
     - +0.01 ns
     - +0.07 ns
   * - ``axi_reset``, register-bank line
     - fails (3 lines on the 1.3 RTL; also fails on the 1.1 RTL)
     - passes
   * - ``axi_reset``, synchronizer line (listed miss)
     - fails (3 lines)
     - fails (3 lines)
   * - ``make mends-bench``
     - 27 runs pass, ``axi_reset`` on its miss alone
     - 32 runs pass, ``axi_reset`` on its miss alone

The working build laid out the top again from synthesis on the compact outline in
about five minutes at 8 threads. ``signoff run --only
slack,electrical,crossings,parasitics`` on it passed (36, 19, 5 and 3 items), and flat
timing took the partition's reports from the release 1.3 run, whose routed DEF and
GDS are the same files. ``make compact-equiv`` and ``make fourstate-mends`` passed.

Bench cases for the mutant survivors
------------------------------------

Six mutants survived the top's run of release 1.3. Five new system-bench cases each
fail on one of them, placed in its own instance, and pass on the tree at seeds 1 to 3,
in 1 to 3 s each:

.. list-table::
   :header-rows: 1

   * - case
     - survivor
     - line on the mutant (seed 1)
   * - ``single_bin_windows``
     - ``vote_total``, bit 5 of a bin stuck at 0 in ``busy_bin``
     - port 0 lane 5: point 4, lock 0 after windows of 40 transitions at phase 6
       alone, expected a step toward 2 or a lock there
   * - ``first_frames``
     - ``status_gen``, reset value of ``tail_q``
     - port 1 region 15 entry 10 with 7 free lines, expected 01
   * - ``payload_set``
     - ``lane_front``, RCTL training-word test on slot 2
     - payload_set: ... packets garbled or lost (5 checks failed), ERRORS 02
   * - ``deep_wraps``
     - ``lane_deskew``, bit 2 of the queue offset
     - port 0 channel 5: packet 26 byte 79 is 01, sent 00
   * - ``short_run_wrap``
     - ``lane_align``, ``verify_left[1]`` stuck at 0 in ``run_failed``
     - port 0 aligned by a training whose marker run on lane 13 ended after 9 bits

The sixth, ``rx_online`` stuck at 1 in ``port_link``'s ``rx_ptr_sync_rst``, changes
the receive side's copy of the read count only while the port is offline, when
``burst_pack`` is held in reset, ``rx_stat`` reads all ones, and the count is cleared
again before the port comes online. A scratch run put it into all four ports, and 17
cases at seed 1 gave the same outputs cycle by cycle as the design. It has no case.

A trial gave the top's sign-off configuration the cases of the 1.3 bench patch as an
extra bench (12 runs, ``axi_reset`` left out) and ran ``--only mutants``. The command
stopped it::

    ERROR mutants      0 of 1 items passed, 3946 s
            error run: make had not finished after 60 minutes (patience = 3 triples every time-out)

Verilator wrote 86 MB of C++ for that bench against 78 MB for the sign-off bench, and
the bench's own file (``Vbench_spi4rx_tb__0.cpp``) alone took 29 minutes to compile at
-O1 for the sign-off bench, beside the release run. With the cases it had not ended
after 60 minutes. The coverage check builds the same bench once more, and CI runs
both. The extra bench was taken out again, so the new cases run in ``make
mends-bench`` only, and the top's mutant figure still comes from the sign-off bench
alone.

Not done
--------

* The control-logic survivors of the 1.3 run (``port_regs``' ``access`` in
  ``reg_slverr`` and ``reg_rdata``, ``lane_align``'s ``age`` bound in ``fresh``) have
  no case; that draw passed at 85 %.
* The mutant evidence above comes from copies of the RTL made by hand, not from the
  command's own mutant run, which could not build a bench with the cases within its
  time-out.
