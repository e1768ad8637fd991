Function checks with the history_expiry case
============================================

The bench gained the ``history_expiry`` case (Marsica-HX specification,
section Verification), chained after ``ahb_after_reset`` in the twelfth
run, and the testbench a timed-point command (``TAKEAT``) that pins a link
word's take to a candidate's. The RTL is unchanged from r31's. No layout
was run: the figures of r31 (``r31_two_eco_passes_signoff.rst``) remain the
latest sign-off, and its gate simulation ran the bench before this case.

Sign-off's function checks
--------------------------

``signoff run signoff/marsica_hx.toml --only lock,design,bench,coverage,mutants
--out build/so_func -j 12`` on the working tree of the commit with this
record, before this record and the specification's text were written; every
input of these checks was as committed (5 min)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 23 s
    PASS  coverage     3 of 3 items passed, 29 s
    PASS  mutants      2 of 2 items passed, 299 s
            note: survivor 11 (all): rtl/clock_gate.v:8: ... test_enable stuck at 1 ...
            note: survivor 17 (all): rtl/cal_ram.v:75: ... clk inverted at pin A_BIST_CLK ...
            note: survivor 31 (all): rtl/link_writer.v:212: ... marker stuck at 1 ...
            note: survivor 94 (control): rtl/ahb_regs.v:373: ... resend_pending
            note: survivor 100 (control): rtl/read_sched.v:108: u_read_sched.cal_issued_q is never reset
    figures: bench_cycles_per_candidate=45 bench_first_hit_cycles=15 bench_first_hit_full_cycles=16

Coverage read 98.58% of lines (1,041 of 1,056) and 97.90% of branches (512
of 523); mutants 27 of 30 over all modules and 18 of 20 in control logic,
with the survivors listed in the specification. The runs took 6.81 s of
simulation together.

Gate simulation
---------------

``make synth`` (2 min), then ``signoff run signoff/marsica_hx.toml --only
gatesim --out build/so_gate -j 12``: all twelve runs passed on the
synthesized netlist from seeds 1 to 3 and from all ones, the chained
``ahb_after_reset,history_expiry`` among them. The final-netlist half ended
in an error, since this checkout holds no finished layout
(``files.odb: there is no file build/final/marsica_hx.odb``); the case has
not been simulated on a final netlist.

The fault it is for
-------------------

A copy of the RTL with the driver of ``history_expired`` removed from
``rtl/read_sched.v`` (the expired flags then read 0 in Verilator, as
Yosys's check reports seven of them used with no driver) was built into the
bench with sign-off's Verilator command line. Before this case all twelve
runs passed on it. With the case:

- ``history_expiry`` on the faulted copy: ``AHB read of 0104 (command 174):
  expected 00000000, received 00000001`` and the four end words of the kept
  candidate missing (``BENCH FAIL``), in the first round,
- ``history_expiry`` on the RTL: ``BENCH PASS``, 52 words checked.

Timing of the coincidence, read on the RTL with the prototype of the case
(link 1's release marker moved by its idle cycles, marker 51 at 31 cycles
after the candidate's take): a release idle of 5 or less made the kept
round fail on the RTL (the candidate was dropped), 6 passed it and failed
the faulted copy, 7 and more passed both; the dropped round passed the RTL
at 4 and 5 and failed it at 6. The case uses 6 for the kept round and 5 for
the dropped one.

The timed-point command was seen to fail on a wrong figure: with 0 cycles
asked, the bench printed ``link0: word after the timed point taken 31
cycles after its candidate, the script needs 0`` and failed.

CI
--

``.ci/run`` in a clean clone of 755093e (the commit that added this case),
with an empty environment apart from the tool paths: 6 passed, 0 failed;
the function checks took 568 s at ``-j 4``, the flow to global placement
547 s.
