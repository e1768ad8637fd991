t33: detailed routing again on r28's routed database
====================================================

Three trials read r28's routed database (``build/route/marsica_hx.odb``,
commit 5510ea8) into a new OpenROAD session and ran ``detailed_route`` on it
at 4 threads, with nothing changed by an ECO. They looked for the cause of
the ECO's stop at DRT-1231 in r28.

The pin named by the error, ``g_bank[7].u_hit_bank.u_sram/A_DIN[5]``, is a
0.26 x 0.26 um Metal2 shape on the top edge of an SRAM of row D, flipped
(MX), at y 302.14 to 302.40 um. No cell, blockage or power wire lies within
3 um of it. The gcell grid is 7.2 um from y = 0, so the pin's outer edge lies
exactly on the 42nd gcell line, which is also a boundary of the first
iteration's 7-gcell workers. Every bank and calibration RAM of row D shares
that edge. The other rows' pin edges (1666.98, 2124.36 and 3488.94 um) lie
on no gcell line.

=====================================  =========================================
Trial                                  Outcome
=====================================  =========================================
Unchanged database (r28's debugging)   DRT-1231 on ``g_bank[7]`` ``A_DIN[5]`` at 20% of the first iteration
That net's wires removed               DRT-1231 on ``g_bank[6]`` ``A_DIN[30]``, the same edge, at 50%
Gcell grid half a gcell up (3.6 um)    no error; 143 violations after the first three iterations, 0 after the fourth
=====================================  =========================================

The 143 violations were Metal1 and Metal2 spacing between the power rails
and the root gates' clock nets, which the first iterations in a new session
left, and the fourth iteration cleared. The trial with the net removed
showed them as well (74 at 60% of its first iteration), so they do not come
from the moved grid.

In the detailed router's source, DRT-1231 is raised when a pin of a net in
a worker has no access point inside the worker's box. The likely reading,
not traced in the code further, is that a pin whose outer edge lies on the
box's lower edge counts as touching the worker above, and that a net already
routed across that line brings it there. In r28's own routing session the
nets were not yet routed, which fits its clean detailed routing.

The ECO now moves the gcell grid up by half a gcell for its detailed routing
and puts it back before the database is written (``flow/eco.tcl``). It was
not tried on an ECO that changes nets before r29.
