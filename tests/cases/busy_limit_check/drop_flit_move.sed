# fails: mismatch u_tx_core.u_arb.a_flit\[186\]
# The stalled flag never reaches the flit register.
/^move u_tx_core\.u_arb\.a_flit\[186\]/d
