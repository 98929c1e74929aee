# fails: mismatch u_tx_core.u_table
# Entry 3 compares with the limit of entry 4, bit 0.
/^move /s/ eco_entry_limit_12_$/ eco_entry_limit_16_/
