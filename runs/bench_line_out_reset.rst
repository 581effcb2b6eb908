Line-out valid through a core reset
===================================

The interface specification (Resets) sets ``line_out_valid`` low from the
first ``clk`` edge after ``rst_n`` is asserted, for as long as it is asserted.
The bench has checked that from the second edge of every core reset, but none
of the three resets of ``core_reset`` came in a cycle in which
``line_out_valid`` was high. A copy of the RTL without the reset of the
line-out valid register (``lsu_line_port`` line 62, the assignment of 0
removed) therefore passed every bench run, and CI ran no four-state
simulation. On that copy the register keeps its value through the reset, so a
message sent in the cycle of the assertion is still offered at every edge of
the reset and at the fourth edge after the release, when the L1 has left
reset.

Bench
-----

``CORE_RESET`` takes a seventh argument. With it set, the bench waits from the
usual point of the reset (a few cycles into the access phase of a ``HITS``
read) for a cycle in which ``line_out_valid`` is high, and asserts ``rst_n`` in
it. The load offered with every core reset is then offered from the assertion,
not from the edge before it. The wait fails the run after 2,000 cycles.
``core_reset`` now ends with 32 partial stores to new lines with slow L1
delays (10 to 30 cycles to take a message, 20 to 60 more to send a fill), that
reset, and a 128-bit load of a new line, after which ``MISSES`` must read 4 and
``HITS`` 0. The first attempt, 24 stores with the L1 answering in 1 to 4
cycles, failed the wait (``bench: no line-out message in 2000 cycles to
assert the core reset on``), because the misses had finished before the
``HITS`` read reached its access phase.

The four-state reset simulation of the RTL (``make xcheck-sim-rtl``, 14 s) now
runs in CI as well. It fails on the same copy at power-up, where the register
keeps its unknown start value through the reset.

Runs
----

Run ``bench_reset_t22``, RTL of f54fbc6, bench of 5b22279, Verilator.

======================================== ============= ==========================================
source                                   bench runs    first failure
======================================== ============= ==========================================
RTL                                      12 of 12 pass none
copy without ``lsu_line_port`` line 62   11 of 12 pass ``core_reset``: ``cycle 14046, item 1464:
                                                       ret_valid 0 line_out_valid 1
                                                       line_in_credit 0 while rst_n is asserted``
======================================== ============= ==========================================

``make xcheck-sim-rtl`` on the same two sources (Icarus Verilog):

======================================== ==========================================================
source                                   result
======================================== ==========================================================
RTL                                      ``XCHECK PASS``, 0 of 30 outputs unknown in each of three
                                         phases
copy without ``lsu_line_port`` line 62   ``XCHECK FAIL in 1 of 3 phases``: ``line_out_valid unknown
                                         in 3 samples`` after power-up, none after the core and APB
                                         resets
======================================== ==========================================================

The bench figures of ``make sim`` are those of the bench before the change
(hit latency 14 cycles, line rate 99%, ``store_rate_credits_min_pct`` 100).
The slice's sign-off runs the top bench in its bench and gate simulation
checks, and its last run (``slice_signoff_t21b``) used the bench before this
change. No layout was built again, because the RTL did not change.
