V3: release 1.2's output sender in one rotation
===============================================

Flow code: the commit that adds this record. Runs on the RTL and bench that
``make r12-sources`` writes, on one machine with the layout run R4 beside
them.

Cause
-----

Release 1.2's first sender owed a turn to each partition that it passed
over because a gather write held its memory, and served owed partitions
first without moving its pointer. Partitions 0 and 1 share output memory 0,
and 2 and 3 memory 1. With ``last_dest`` at 1, partitions 2, 3 and 0
waiting and memory 1 under write, 0 was read and 2 and 3 became owed; the
two owed reads left the pointer at 0, so the rotation went on with 1, 2 and
3 before 0 came round again. A partition could see five beats of others
between two of its own while the interface specification, section Where
requests meet, allows three.

Fix
---

``vbe_axis_tx`` now reads the first partition after the last one read whose
queue holds a complete beat, and waits while that partition's memory has a
gather write. The owed flags are gone. Each other partition is then read at
most once between two reads of a waiting partition.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Sender with owed turns
     - Rotation
   * - Bench ``drain,round_robin``, most beats of others between two
       beats of a partition (limit 3)
     - 5 (four partitions, stall after 5,258 cycles), 4 and 5 in the stalls
       from the start; 10 errors
     - 3 (four partitions), 2 (three); BENCH PASS, and on four more seeds
   * - Same, before a partition's first beat read after the stall (limit 7)
     - .
     - 6 (stall after 5,145 cycles: 3 2 2 6)
   * - ``make sender-wait``, beats of others leaving while a partition
       waits (limit 7), 1.6 x 10^7 cycles
     - 9, FAIL (release 1.1's sender: 257)
     - 6, PASS
   * - ``make sender-rotation``, SymbiYosys, at most three reads of others
       while a partition waits
     - counterexample at step 7 (BMC): partition 3 waits while 0, 2, 1
       and 0 are read
     - proved by PDR in 3 s; a quiet wait (no writes, ``m_axis_tready``
       high) lasts at most 4 cycles
   * - Beats sent where a readable beat and ``m_axis_tready`` allowed one,
       random profiles
     - 99.1% to 100%
     - 82.4% to 98.1%
   * - Bench ``workload``, pixels per cycle
     - 4.000
     - 4.000

The lines of the checks on the rotation::

    PASS sender wait: at most 6 beats of other partitions while a partition waits, limit 7, 1.60e+07 cycles
    PASS selftest sender_wait_owed: failed as it should (FAIL sender wait: at most)
    PASS selftest sender_wait_r11: failed as it should (FAIL sender wait: at most)
    PASS sender rotation: proved by PDR in 3 s, at most 3 reads of others while a partition waits, quiet waits of at most 4 cycles, all 8 bounds reached
    PASS selftest sender_rotation_owed: failed as it should (FAIL sender rotation: g_partition.*\.rotation fails at step)

All twelve bench runs pass on the new RTL. The bench's stall-from-the-start
cases count from the fifth beat after ``m_axis_tready`` rises, because the
four beats already in the sender were read while the queues still filled.

Not run here
------------

Sign-off's bench, coverage and mutants checks and the gate-level runs of
the new test: they run in R4's sign-off. The proof has a reset only in its
first cycle, and it constrains the gatherers as ``vbe_gather`` behaves.
The rotation costs read slots while a memory is under write, which the
throughput row shows.
