# Registers whose next state sign-off's equiv check left undecided on revision B (the record checksum byte),
# checked by scripts/revb_cone_check.py to keep revision A's proved logic.
u_core.u_result_tx.record_q[0]$_DFF_PN0_
u_core.u_result_tx.record_q[1]$_DFF_PN0_
u_core.u_result_tx.record_q[2]$_DFF_PN0_
u_core.u_result_tx.record_q[3]$_DFF_PN0_
u_core.u_result_tx.record_q[4]$_DFF_PN0_
u_core.u_result_tx.record_q[5]$_DFF_PN0_
u_core.u_result_tx.record_q[6]$_DFF_PN0_
u_core.u_result_tx.record_q[7]$_DFF_PN0_
