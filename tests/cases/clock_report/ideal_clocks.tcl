# fails: clock trees.*not propagated
# The placed database as the flow writes it before the clock tree: every clock is ideal, so no skew or
# insertion delay can be measured. No edit is made.
