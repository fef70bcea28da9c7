Sizing the queue count
======================

``NUM_QUEUES`` sets most of the ring state and is accepted from 8 to 24. The
whole RTL at commit 2b20330 was synthesized at the slow corner with the
project's synthesis script, once for each setting, with only the package
constant changed.

============  ========  ==========  ===============
NUM_QUEUES    cells     registers   area (um², with macros)
============  ========  ==========  ===============
8             59,807    17,810      18,619
12            61,821    18,214      18,917
16            64,165    18,618      19,240
24            68,561    19,426      19,945
============  ========  ==========  ===============

Each queue costs about 550 cells. Even at 8 queues the count is above the
estimate of 50,000, because the four lanes alone hold about 12,600 flops (FIFO
storage, two line buffers and a line register each). ``NUM_QUEUES`` is
therefore set to 8, the setting nearest 50,000. The placed count is reported
in the README at every run.
