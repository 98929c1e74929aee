Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs every bench run on each.

The first draw on the ten-run bench caught 21 of 30 over all modules, against
26 needed, and passed the control draw. The survivors showed what the bench
did not look at: acks after an ACK_CFG count other than the default, a lone
expired destination in the round-robin pick, a lost first offer, a resend
that moves the base a long way, and sync replies while the PHY port takes
nothing.

An eleventh run (``+test=corners``) checks each of these at the ports and
registers, and every run now also checks that the port acks only sources that
have offered since its last core reset, and never answers one offer twice.

=================================== ========== ==========
figure                              before     after
=================================== ========== ==========
mutants caught, all modules         21 of 30   26 of 30
mutants caught, control logic       16 of 20   16 of 20
bench runs                          10         11
line coverage                       99.05%     98.95%
branch coverage                     98.37%     98.25%
=================================== ========== ==========

Four mutants of the draw over all modules survive. None changes behaviour
that the specification states at the ports:

- ``lnk_reset_sync`` with its first stage never reset releases lane 0 one
  edge early. The lane's own synchronizers of the core reset level and of
  AM_INTERVAL hold it for two more edges, so nothing at the ports moves.
- ``lnk_flit_check``'s abort event not reset can only be high in the second
  cycle of a core reset, when every reader is held in reset too.
- ``lnk_ack_coalesce``'s first-commit flag written during reset is read only
  while the pending flag, which is reset, is set, and is rewritten first.
- ``lnk_rx_buffer``'s write-queue jam needs two queued writes in one bank,
  which no run and no stress mix reached; the lane rate gives no packet
  starts in four consecutive core cycles. This one stays a weakness of the
  bench.

The control draw's four survivors (``lnk_dest_table`` lines 161 and 182,
``lnk_ack_coalesce`` line 241, ``lnk_release`` line 124) were not worked on,
because that draw passes.
