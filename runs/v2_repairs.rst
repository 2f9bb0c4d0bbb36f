===============================================================
V2: release 1.2's repairs of the top, tested on both releases
===============================================================

Release 1.1's top was driven at its ports as the interface specification
allows, in five ways that its bench did not use: an AHB-Lite bus shared
with a second slave, an address phase on the first edges after
``hresetn`` rises, stripes offered from the moment a core reset ends,
resets falling at every phase of the configuration handshake, and a long
stall on ``m_axis``. Each found a defect in the top's RTL (specification,
section Release 1.2). The repairs are ``eco/r12_rtl.patch``, and the new
tests are ``eco/r12_tb.patch``, both applied after ECO 1's by ``make
r12-sources``.

Tests
=====

Each new test runs after an existing one in a run of its own, with that
run's earlier seed, so the existing tests keep their stimulus.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - What it drives
     - First failure on release 1.1's RTL
   * - ``ahb_release`` (``reset_fabric,ahb_release``)
     - A default slave owns the data phase before the first address phase
       after ``hresetn`` rises between edges. CTRL, COUNTER_CLEAR, every
       WIDTH and HEIGHT, an ID read and IDLE on edge 1, 2 or 3 (36 tries),
       each read back.
     - ``write CTRL on edge 1 after hresetn: expected OKAY after 0 wait
       states, got 2 cycles ending with hreadyout 1 hresp 0``
   * - ``first_stripe`` (``reset_core,first_stripe``)
     - Power-up order with the frame written while the core is in reset,
       the last write 0 to 2 us before ``core_rst_n`` rises, and a core
       reset alone with HEIGHT changed during it. Stripes are offered from
       the release on and checked against the model.
     - ``first stripes after power-up, last write 1129 ns before
       core_rst_n rises: STATUS 0x000001ee shows discarding 0x1 with every
       partition enabled``
   * - ``snapshot_resets`` (``reset_both,snapshot_resets``)
     - Core reset, fabric reset and both, at rest and in traffic, with the
       reset edge swept in 1.0 ns steps over a round trip from a known
       handshake phase (12 to 16 distinct phases per sweep), then a 2 us
       core reset with reads at 47 ns, 1 us and 2 us.
     - ``47 ns into a core reset 0.1 ns after a snapshot: STATUS reads
       0x00000000, last snapshot 0x00008801``
   * - ``round_robin`` (``drain,round_robin``)
     - Four and then three partitions mid-stripe on 512 x 64 frames with
       ``m_axis_tready`` low until every output queue is full, then high.
     - ``tdest 3 waits with a backlog while 7 beats of other partitions
       leave (its beat 0 after the stall)``

Defect 4 (handshake data moving under a reset) cannot be seen at the ports
in zero-delay simulation. Two assertions in ``vbe_cfg_sync`` check it
inside the module, and ``snapshot_resets`` is their stimulus. None fired on
release 1.2's RTL.

The existing ``tlast`` run's clear sweep had been built on the release 1.1
behaviour that the repair removes (the core's first copy after a reset
carried the enables from before it). It now places the edge where CTRL and
COUNTER_CLEAR land by holding core_clk low while both are written, and
keeps its checks. It passes on both releases.

Results
=======

On release 1.2's RTL all twelve runs pass. Sign-off's function checks on
``signoff/vbe_top_r12.toml`` (lock, design, bench, coverage, mutants) are
in CI. The bench prints the time from each release to
``s_axis_tready`` rising:

.. list-table::
   :header-rows: 1

   * - Figure
     - Largest seen
     - Specification
   * - After ``core_rst_n`` rises, core reset alone
     - 15.9 ns
     - 17.6 ns
   * - After ``hresetn`` rises, ``core_rst_n`` released first
     - 23.1 ns
     - 30.1 ns

The round robin's wait, counted in beats of other partitions between a
partition's beats while its backlog drains, in ``round_robin``'s stall
(the limit in the bench is 6, so release 1.1 fails it):

.. list-table::
   :header-rows: 1

   * - Sender
     - Four partitions (tdest 0 to 3)
     - Three partitions (0, 2, 3)
   * - Release 1.1
     - 5 7 5 9
     - 4 4 9
   * - Release 1.2
     - 4 4 5 6
     - 4 4 6

The sender alone
================

A random testbench of ``vbe_axis_tx`` (``tests/sender_wait``) models the
gatherers as ``vbe_gather`` works: a word taken into the write register at
most once in eight cycles, a request held until granted and withheld while
the 128-word queue is full. ``m_axis_tready`` runs in eight biased random
profiles, from always high to long stalls. Its findings:

- The first form of the repair, which read owed partitions first but
  others while their memory was busy, still starved a partition: with
  ``m_axis_tready`` high two cycles in eight, two owed partitions on one
  memory took turns and the other waited for the whole run. Release 1.1's
  sender starves the same way.
- Release 1.2 therefore reads only owed partitions while any is owed. Over
  4.8 x 10^7 cycles it never let more than nine beats of other partitions
  leave while a partition waited. The bound in the interface
  specification, ten, follows from the logic: up to four beats already
  read, then at most six reads of others, because a partition passed over
  is owed and read before any non-owed one, only the two partitions of the
  memory under write can be passed at once, and each other partition is
  read at most twice before the waiting one. Simulation reaches five such
  reads, so the bound may be one too high.
- ``make sender-wait`` runs 1.6 x 10^7 cycles against the limit of ten in
  CI (at most 9 seen), and ``make sender-wait-selftest`` runs it on
  release 1.1's sender, which fails it with 257.

The formal runs on the sender (SBY with the same environment as
assumptions) covered a wait of six beats and reached no verdict on an
upper bound: BMC to depth 30 and PDR for 25 minutes each. The write bursts
that make the long waits begin only after a queue has taken 128 words. The
bound of ten is derived and simulated, not proved.

Not run: gate-level simulation of the new tests (sign-off's gatesim runs
every run on the synthesized and final netlists once the top is laid
out).
