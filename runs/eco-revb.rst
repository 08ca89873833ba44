Revision B layout ECO: first trial
==================================

Not finished: revision B has no routed database, GDS or sign-off yet.

``eco/revb_cones.py`` derives the change from the patched copy's synthesis:
the data cones of ``dr_shift_q[28]`` and ``[29]`` (IDCODE version 2) and of
``dump_overflow``, which an OR joins to the error flag's data input. On the
synthesis of 620d3e8's patched copy it gave 64 cone cells, 45 cut points and
no constants.

``flow/revb_eco.tcl`` (``make revb-layout``, not yet in ``make signoff`` or
CI) ran on release 1.1's ``final.odb`` at seven threads: it took out the fill
cells, added the 64 cone cells and the OR, removed 7 cells of the old IDCODE
cone, and placed each new cell beside its loads with every other cell locked
(``revb_eco.rpt``). Its route ended with 5 router markers between x = 957 and
986 um and y = 1,393 and 1,434 um (two Metal2 spacing, three Metal3 shorts of
``net24235`` with ``u_dl_nco_b.accel_shadow_q[16]``), where the new cells sit
in an already full stretch of rows, so the stage stopped. Its three route passes
routed again every net within 2, 4 and 6 um of the markers (43, 82 and 104
nets) and left the same 5 markers, before and after each of two antenna
rounds. Clearing nearby nets does not cure them; the new cells' placement in
that crowded stretch is the next thing to read.
