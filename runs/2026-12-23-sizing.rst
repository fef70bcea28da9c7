Sizing the queue count
======================

``NUM_QUEUES`` sets most of the ring state and is accepted from 8 to 24. The
whole RTL at commit bdf38a8 was synthesized at the slow corner with the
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

Correction
----------

This record first named commit 2b20330. There the injector, the staging buffer
and the configuration registers were still stubs, and its RTL does not give
these figures. They fit bdf38a8, which added those units. Both commits were
synthesized again with the synthesis script of commit f5a53f0, at 8 and 16
queues:

=========  ==========  ========  ==========  ===============
commit     NUM_QUEUES  cells     registers   area (um²)
=========  ==========  ========  ==========  ===============
2b20330    8           22,017    6,250       9,576
2b20330    16          22,017    6,250       9,576
bdf38a8    8           59,647    17,810      18,608
bdf38a8    16          64,401    18,618      19,250
=========  ==========  ========  ==========  ===============

At 2b20330 the queue count changes nothing. At bdf38a8 the register counts
equal the table above, and the cell counts differ by less than 0.4%, from the
synthesis script's changes since. The 808 registers between 8 and 16 queues
are eight more rings of 101 bits. The table leaves out the lanes' queue masks
of the error-line state, added at e33c9b2, which add 64 registers at 16
queues with their decode.

The 16-queue derivative
-----------------------

The derivative's own first synthesis (release 1.3's RTL with the patches of
fix eco1 and ``NUM_QUEUES`` = 16, commit f5a53f0) gives its count against the
plan's estimate, which scaled release 1.3 by this table:

=========================  ===========  ==========  ==========  =============
figure                     release 1.3  estimate    derivative  difference
=========================  ===========  ==========  ==========  =============
cells after synthesis      64,544       about       69,428      +4,884
                                        69,000
registers                  20,603                   21,476      +873
synthesized area (um²,     19,720.3                 20,377.6    +657.3
with macros)
=========================  ===========  ==========  ==========  =============

The 873 registers are the eight rings (808), the lanes' queue masks (64) and
the staging drop flag of release 1.4 (1). Release 1.3's count is that of its
synthesis in ``build/flow`` from the same script. The placed counts are in the
derivative's layout record.
