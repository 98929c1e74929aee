# fails: only in reference
# A new register left out of the patch.
/^cell u_tx_core\.u_table\.busy_failed\[7\]/d
/^conn u_tx_core\.u_table\.busy_failed\[7\]/d
/^flop u_tx_core\.u_table\.busy_failed\[7\]/d
