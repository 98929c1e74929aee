Destination count
=================

The sizing parameter DESTS sets how many chips the port tracks, from 32 to 64.
We synthesized the full design at both ends of the range, before and after the
receive side was sized by DESTS and its wide registers were put behind clock
gates.

========================================== ========== ========== ===========
RTL                                        DESTS      cells      registers
========================================== ========== ========== ===========
receive side fixed at 64 sources, no gates 64         115,244    28,138
receive side fixed at 64 sources, no gates 32         99,336     25,270
receive side sized by DESTS, gated         64         108,510    28,144
receive side sized by DESTS, gated         32         82,963     23,960
========================================== ========== ========== ===========

The deskew FIFOs, the elastic buffers and the receive buffer's queues had
spent about three cells per register on hold muxes; clock gates in their
place took the receive core from 46,100 to 31,000 cells in trial synthesis at
32 destinations.

DESTS = 32 comes nearest to 80,000 placed instances. The placed count at 32
destinations was 90,554 standard cells, taps, fill and macros not counted
(record 03). The instance count falls by 24% from 64 to 32 destinations, less
than the third that the requirements expected, because the lanes, deskew and
egress do not depend on DESTS.
