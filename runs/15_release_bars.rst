Release bars
============

On the same clean clone of commit 7eb974a, after record 14, we ran
``signoff run signoff/lnk_port.toml --release -j 12`` alone on the machine.
It took 49 minutes 45 seconds and gave:

.. code-block:: text

   SIGNOFF PASS lnk_port: 30 passed; not applicable: frozen, antenna, levels, faults

The release run passed the same 29 checks as record 14, and the record check
too: all 19 of its figures lay within 2% of ``runs/signoff.csv`` as record 14
wrote it. No row was open, since ``signoff/pending`` is empty. The figures
were those of record 14, setup +7.3 ps and hold +8.8 ps among them.

Not applicable, as in record 14: frozen (no ECO configuration), antenna (the
kit has no antenna rules), levels (no hardened block inside) and faults (no
project fault is listed).
