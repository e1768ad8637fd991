r24: make signoff from a clean clone of b172ee5
================================================

Command: ``make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
in a clean clone of commit b172ee5, with an empty build folder.

Timeline (from the make log): synthesis, floorplan, global placement and
placement 09:38 to 09:52, the tree by 10:01, routing (global routing, its
repair, detailed routing and the antenna rounds) to 13:27, the ECO stage
13:27 to about 15:20, the finish and the views to about 15:30, the sign-off
15:30 to 16:17 (2,847 s at ``-j 12``), then the own checks.

The ECO's log gave the same figures, step for step, as r23's and trial
t26's (``r23_eco_signoff.rst``): extraction read in at -0.687 ns / -72.9 ns;
port registers 0.538 ns after the mean, 0.474 ns after 7 clock buffers went
to full drive; 8 electrical buffers; 33 nets with diodes kept from
``repair_design``; 67 buffers and 82 cells resized for setup, -0.242 ns /
-0.5 ns estimated; 367 nets routed again, 0 violations, antenna rounds with
14, 2 and 1 diodes; the flow's extraction after it -0.458 ns / -3.2 ns, hold
+0.019 ns, 0 slew and 0 capacitance pins. The flow thus repeats exactly at a
fixed thread count from a clean clone.

The verdict line::

    SIGNOFF OPEN marsica_hx (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

- electrical passed (28 of 28 items): slew, capacitance and fanout met at
  every corner, with the rows removed after r23.
- slack (open, listed; 58 of 60 items): setup -0.458 ns in func and bist at
  the slow corner, as in r23; hold +0.006 ns (``hold_slack_ns`` in
  ``runs/signoff.csv``).
- clocks (open, listed; 22 of 24 items): port skew, as in r23 (0.519 ns).
- passed as well: DRC, LVS, antennas, IR, power (122.16 mW at the locked
  corner on the virus workload), gate simulation (22 of 22), mutants,
  equivalence, crossings and the rest of the 27.
- ``--record`` renewed ``runs/signoff.csv`` in the same run (16 figures,
  committed from this run).

The build folder was lost when the machine was replaced, after the
sign-off had ended and before the own checks' results (scan flush,
four-state reset simulation, idle ratio) had been read; those results are
not known for r24. The layout picture ``marsica_hx_final.png`` was made from
r24's finished DEF (``make image-final``) and is committed.

What it decided
---------------

r24 is the first sign-off with no failed check: what stands open is setup
on 27 endpoints and port skew on two registers, both listed. The port skew
needs fewer repeaters above the far leaf of the candidate-port gate copy,
not larger ones; setup needs the ECO to see what its own legalization and
routing do to the nets it changes.
