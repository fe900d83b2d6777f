r0: first placement of the whole block
======================================

The first full synthesis and placement of the block used the RTL as it stood between commits 240257d
and 9cabc02, with ``SLOTS`` = 64 for synthesis. Its purpose was to count cells and to find the long
paths before timing repair hid them.

Cells
-----

Synthesis gave 70,432 cells, 11,332 of them flip-flops, far above the plan's 50,000. The arbiter alone
took 27,600 cells. ``SLOTS`` accepts 32 to 96, and its coalescer took 9,051 cells at 64 and about 4,300
at 32 in the unit synthesis, so ``SLOTS`` was set to 32, the value nearest 50,000 cells. The arbiter's
size is an open item: no setting reaches 50,000 cells without reworking it.

Paths
-----

The placed design before timing repair, in FULL (``runs/excerpts/r0_placed_groups.txt``):

.. code-block:: text

   slack(ps) endpoints  start unit -> end unit
   -609.1    172  u_arbiter -> u_arbiter
   -531.3    959  u_tags -> u_tags
   -451.7    256  u_queue_state -> u_queue_state
   -257.2      8  u_queue_state -> u_command
   -239.1   1602  u_queue_state -> u_coalescer

Diagnosis and fix
~~~~~~~~~~~~~~~~~

* Tags: the 64-bit free-tag search, the planner's issue decision and the per-tag write decode were one
  cycle. The next free tag is now prepared a cycle ahead.
* Queue state: the compute stage ran a forwarding select with 130 loads behind four buffer levels into
  the 17-bit ring arithmetic, about 30 cell levels. Each forwarding candidate now gets its own checks
  and result, and the result is selected last.
* Queue state to coalescer: ``sweep_active`` fanned out through the bank select into ``drain_accept``.
  Each bank now keeps a registered ``drain_open``.
* Arbiter: the grant path ran from the loaded rows through the 32-bit search, class and bank choice
  into the search pointers, 22 levels. The search now works on registered request vectors.

Timing repair on this same database reached WNS -45 ps in FULL, with 2,787 threshold swaps, which
showed that the RTL changes above were needed to close without leaning on repair.
