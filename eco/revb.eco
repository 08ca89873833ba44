# Revision B's targets for eco/revb_cones.py, which derives their logic from the patched copy's synthesis.
# IDCODE version 2 (0x2475_2001): the capture of the IDCODE's bits 28 and 29 changes, so their registers take
# their data cones from the patched synthesis.
replace u_core.u_jtag_tap.dr_shift_q[28]$_DFFE_PN0P_ D
replace u_core.u_jtag_tap.dr_shift_q[29]$_DFFE_PN0P_ D
# The error flag gains one set source, dump_overflow, which wins over STATUS_CLEAR as the other sources do, so
# its data input becomes the OR of what drives it now and the new signal's cone.
or u_core.error_flag$_DFFE_PN0P_ D u_core.dump_overflow
