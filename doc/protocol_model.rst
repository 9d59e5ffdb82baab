=================
Protocol Models
=================

.. sectnum::

Design
======

Two Murphi models check the coherence and ordering rules of the bridge before
the snoop unit, write tracker, entry table and commit select are written in RTL.
The message model (``model/coherence.m``) holds the I/O master, the ingress, one
merge bank, both snoop ports with their clusters, the system cache and the
software sequences of the register file, and exchanges whole messages between
them. The bank pipeline model (``model/bank_pipeline.m``) holds one merge bank
cycle by cycle, with the ingress and the top reduced to the inputs that the
partition interface allows. ``make model`` builds and runs both, with every
variant listed in section 4, outside CI. Each run uses four threads and is
stopped after 300 s, and a run that is stopped fails.

Each model is built at the smallest size at which requests collide. Every field
of a free line, tracker, queue slot or request is undefined, so that two states
that differ only in stale fields compare equal. A few switches in the ``const``
section select the variants of section 4. The value 1 gives the rule as the
specification states it, and the make target rewrites a copy of the model to
build a variant.

Message Model
=============

Contents
--------

The model holds the agents and messages given in the following table.

=================  ==============================================================================
Agent              Behaviour
=================  ==============================================================================
I/O master         two requests on one ID, each a WriteUnique of one half line, a WriteLineUnique or a barrier, to one line address; AW one at a time, W in AW order and raised with its AW
ingress            AW accepted against a free line of the bank, W slice of one beat, write tracker answering in acceptance order, completions identified by write number
snoop unit         AC issued per port in allocation order, skipped as clean on a disabled port, CR taken in AC order, dirty CD routed only after its CR, clean CD dropped
bank               two lines, two completion trackers, same-line predecessor bits over lines and trackers, commit of any ready line, commit read in commit order once merged, line freed after the read
clusters           one per port, each holding the line I, C or D; refill and store when not held, silent store on a unique copy, eviction with write-back, answer to the oldest snoop
system cache       applies the downstream writes of different trackers in any order and returns B in any order
software           port 1 power-down, drain, core-only reset, enables, power-up with a drain
=================  ==============================================================================

A line has two bytes, each standing for one half of the 64-byte line. A byte
holds a token: the reset value, the value of a cluster store, or the value of
one I/O write. Strobes of a WriteUnique cover one half. CD carries the whole
line in one message. A cluster answers a CleanInvalid of a dirty line with
PassDirty, and may drop dirty data on a MakeInvalid. A cluster with a clean
copy may answer with clean data.

The sizes are given in the following table.

=====================  =====  ========================================
Name                   Value  RTL value
=====================  =====  ========================================
requests               2      unbounded
line addresses         1      2\ :sup:`34`
lines (one bank)       2      24 per bank
completion trackers    2      8 per bank
snoop ports            2      2
bytes per line         2      64
cluster stores         1      unbounded
=====================  =====  ========================================

Each peer keeps its own view of every channel. A core reset clears the bridge's
view and leaves the peers' view alone, so a CR, CD or B that reaches a bridge
with no matching request is reported as an error. The ghost state holds the
current value of each byte (``golden``), which every cluster store and every
applied I/O write updates.

Properties
----------

The model checks the properties given in the following table.

=================================================  ===========================================================
Property                                           Holds when
=================================================  ===========================================================
ownership                                          no cluster holds a copy of a line after it has answered the snoop of an I/O write to that line and before the downstream B of that write
every valid copy is current                        every cluster copy equals the current value, so no refill returns stale bytes
memory is current when nothing is in flight        with no write in flight and no dirty copy, the system cache holds the current value
I/O bytes and snoop bytes (at apply)               every masked byte carries its own write's value, every other byte written carries the current value, same-line writes apply in acceptance order
B order (at B)                                     B answers the oldest request, only after its write's downstream B
barrier after earlier writes                       a barrier is answered only after every earlier write is complete
unexpected messages                                a CR, CD, W beat or completion that finds no matching state is an error, as is a second dirty response for one write
every request answered                             from every reachable state a state with every request answered and the software sequence finished can be reached
=================================================  ===========================================================

The last property is a Murphi liveness property, and it is the deadlock check.
In the power configuration cluster 1 either stays powered down after its
power-down or is powered up again, as chosen in the start state, so deadlock
freedom is also checked with a port left disabled.

Left Out
--------

A first build with three requests, two IDs and three strobe patterns explored
more than 180 million states in 30 minutes without finishing, so the model was
cut to two requests on one ID. A barrier behind two writes and a third write
that waits for a free line are therefore not checked. The model leaves out
SLVERR and DECERR from snoops and downstream, illegal
writes, IDs other than one, more than one bank, and the second line address.
The power configuration runs without cluster stores, because the stores
do not touch the sequences that it checks and double its run time. A cluster
holds a line either clean or dirty without a shared or unique state, and may
store silently into a clean copy when the other cluster holds none. This gives
the cluster more behaviour than ACE permits, never less. A refill from the
other cluster's dirty copy is not modelled. The commit select takes any ready
line, which is a superset of the oldest-first order.

Bank Pipeline Model
===================

Contents
--------

One rule is one clock cycle. The rule first applies the bank's input registers
to the bank in the order below, then lets the ingress and the top choose the
inputs of the next cycle within the order rules of the partition interface.

1. Snoop update (``snp_``), seen by the commit select in the same cycle.
2. Commit select over the age matrix: the oldest entry with its W beats in RAM,
   its snoop update in and no predecessor bit set, against a commit credit and a
   free completion tracker.
3. Commit reader: a read request waits ``READ_GAP`` cycles and until every row
   of a dirty line is merged, then streams its rows on consecutive cycles and
   frees the entry after the last row.
4. Write port: a snoop data beat (``sd_``) under the inverse mask, or else the
   oldest beat of the W buffer under its strobes, with a W credit returned.
5. Downstream B (``done_``): tracker freed and its predecessor bits cleared.
6. Commit: tracker taken, entry added to the commit order, predecessor bits on
   the committing entry moved to its tracker.
7. Allocation: predecessor bits for open entries of the same address and busy
   trackers, with the commit and the B of this cycle already applied.

The environment sends three writes, each a one-beat partial write or a two-beat
full write, clean or dirty. Snoop updates come in allocation order, snoop data
for any allocated line at any time (before or after its snoop update), one beat
per cycle. The top pushes commit requests into a two-entry queue, issues AW from
the queue head, sends the next ``rd_req`` no earlier than the cycle after the
first beat of the previous one, and returns downstream B for any finished line.

The sizes are given in the following table.

=====================  =====  ========================================
Name                   Value  RTL value
=====================  =====  ========================================
writes                 3      unbounded
line addresses         1      2\ :sup:`32` per bank
entries                2      24
completion trackers    2      8
rows per line          2      4
bytes per row          2      16
W buffer depth         2      4
commit credits         2      2
read gap (cycles)      3      3
=====================  =====  ========================================

Properties
----------

The model checks these properties:

- No line commits while an older write of the same address waits for its
  downstream B.
- A snoop data beat never writes a byte that a W beat has written.
- The reader never reads a row of a dirty line before it is merged, and every
  row it reads holds the W bytes on top of the snoop bytes.
- Neither the W credits nor the commit credits underflow or overflow, and
  neither the W buffer nor the commit queue overflows.
- Every predecessor bit names an open older entry or a busy tracker of the same
  address.
- Every ``rd_req`` is held by the reader until its line is read.
- Every write completes (liveness).

Left Out
--------

A build with two line addresses was stopped after 280 s, before its liveness
check ended, so the model was cut to one address. One snoop update lane is modelled, the lanes of one cycle being independent.
With one line address every line collides, so a line waiting on a tracker that
a line of another address has taken is not reached. With two rows the next ``rd_req`` always reaches an idle reader, so
a request arriving while the reader streams is covered only by the invariant on
held requests, not by a run that reaches it. Snoop errors, response codes and
the AXI attributes are left out.

Runs
====

The runs of ``make model`` on four threads are given in the following table.
Times are wall-clock times on the build machine, and include the liveness
check, which takes most of each run.

==========================  ========================================  =========  ===========  =======  ======================
Check                       Switches                                  States     Rules fired  Time     Result
==========================  ========================================  =========  ===========  =======  ======================
coherence                   none                                      668,226    3,319,054    34 s     no error
coherence_power             power script, no stores                   892,704    4,489,316    65 s     no error
bank_pipeline               none                                      125,435    766,163      132 s    no error
coherence_no_hold           ``HOLD_RULE`` = 0                         988        2,791        0 s      ownership failed
coherence_port_hold         ``HOLD_RULE`` = 1                         1,022      3,014        0 s      stale copy
coherence_done_by_tag       ``DONE_BY_WNUM`` = 0                      755,319    3,709,167    56 s     liveness violated
coherence_drain_reset       power script, ``DRAIN_RESET`` = 0         938,414    4,692,970    76 s     liveness violated
coherence_w_ahead           power script, ``W_OWED_ONLY`` = 0         969,480    4,838,564    81 s     liveness violated
coherence_idle_cd           power script, ``IDLE_COUNTS_CD`` = 0      58,949     235,423      1 s      unexpected CD
coherence_port_idle_ac      power script, ``PORT_IDLE_AC`` = 0        918,624    4,597,472    66 s     liveness violated
coherence_powerup           power script, ``POWERUP_DRAIN`` = 0       493,929    2,427,347    5 s      stale copy
bank_pipeline_alloc_cm      ``ALLOC_SEES_CM`` = 0                     2,273      4,448        0 s      stale predecessor bit
bank_pipeline_alloc_done    ``ALLOC_SEES_DONE`` = 0                   15,704     59,756       1 s      stale predecessor bit
==========================  ========================================  =========  ===========  =======  ======================

The whole target ran in 12 min 42 s, with the checks one after another. A
variant stops at its first error, so its state count is the number explored up
to that point. A liveness failure is found only after the whole state space is
explored.

Counterexamples
===============

Each counterexample is kept as a variant in ``make model``, which must fail
with the listed report, and as a replay case in ``tests/cases``. The variants
are given in the following table.

=========================================  ======================================  ==================================================  ============================================
Replay case                                Variant                                 Report                                              Rule that it confirms or changes
=========================================  ======================================  ==================================================  ============================================
``model_refill_hold_snooped``              ``HOLD_RULE`` = 0                       invariant "ownership" failed                        refill hold is needed
``model_refill_hold_other_port``           ``HOLD_RULE`` = 1                       invariant "every valid copy is current" failed      hold starts at the first AC handshake of the line, for every cluster
``model_slot_reuse_done``                  ``DONE_BY_WNUM`` = 0                    liveness "every request answered" violated          completions carry the write number
``model_reset_drain_disabled_port``        ``DRAIN_RESET`` = 0                     liveness "every request answered" violated          ``DRAIN`` resets to 1
``model_drain_aw_with_w``                  ``W_OWED_ONLY`` = 0                     liveness "every request answered" violated          W slice takes owed beats only
``model_idle_clean_cd``                    ``IDLE_COUNTS_CD`` = 0                  CD with no snoop outstanding                        ``BRIDGE_IDLE`` counts owed clean CD
``model_port_idle_ac``                     ``PORT_IDLE_AC`` = 0                    liveness "every request answered" violated          ``PORTn_IDLE`` counts an AC not yet taken
``model_powerup_join``                     ``POWERUP_DRAIN`` = 0                   invariant "every valid copy is current" failed      power-up drains before the cluster allocates
``model_bank_alloc_commit_same_cycle``     ``ALLOC_SEES_CM`` = 0                   invariant "predecessor bits are live" failed        allocation sees the commit of its cycle
``model_bank_alloc_done_same_cycle``       ``ALLOC_SEES_DONE`` = 0                 invariant "predecessor bits are live" failed        allocation sees the B of its cycle
=========================================  ======================================  ==================================================  ============================================

Refill hold
-----------

Without a refill hold, cluster 0 refills the line after it has answered the
CleanInvalid and before the downstream write arrives, and keeps a copy that is
stale once the write completes. With a hold that covers only the snooped port,
cluster 0 passes dirty data on port 0 and cluster 1, not yet snooped, refills
the line from the system cache. It reads bytes older than cluster 0's store,
which the bridge holds at that point. If cluster 1 then stores into the line,
its dirty data is merged over cluster 0's and the store is lost. The hold must
therefore start at the first AC handshake of the line on either port and hold
every cluster until the downstream B. The rule passes with this hold.

Completion by write number
--------------------------

A line's slot is freed after its commit read, while its completion tracker
waits for the downstream B. A second write to the bank takes the slot. A
completion that names the write by its tag then marks the second write, and the
first write is never answered. Completions name the write number, which is
unique until the upstream B, and the rule passes with it.

Drain, reset and port enables
-----------------------------

After a core-only reset with cluster 1 powered down, ``SNOOP_EN`` reads 3. If
``DRAIN`` reset to 0, a write accepted before software rewrote ``SNOOP_EN``
would be snooped on port 1, whose AC is never taken. With ``DRAIN`` reset to 1
the sequence passes, also when cluster 1 stays down.

A W slice that takes a beat ahead of its AW holds the beat while the drain
refuses the AW, so ``BRIDGE_IDLE`` never rises. A reset at that point would drop
the beat, and the write would wait for it after the reset. The slice must take
only beats owed to accepted AWs.

A write completes without waiting for clean CD beats, which are dropped. If
``BRIDGE_IDLE`` ignored a snoop whose clean beats are still owed, the reset could
fall before them, and they would reach a router with no snoop outstanding.
``BRIDGE_IDLE`` must include both ``PORTn_IDLE`` conditions, with a snoop counted
until its last CD beat, clean or dirty.

If ``PORTn_IDLE`` ignored an AC that waits in the north slice, the cluster could
be powered down under a valid AC. A snoop must be counted from its AC issue.

A write whose port 1 snoop was skipped while the port was disabled can still be
in flight when cluster 1 is powered up. If the cluster allocates at once, it
refills the old line and keeps it after the write lands. The power-up sequence
therefore sets the enable, drains the bridge and only then lets the cluster
allocate.

Allocation in the cycle of a commit or a B
------------------------------------------

An allocation in the cycle in which an older line of the same address commits
must set the bit of the tracker taken in that cycle, not the bit of the entry.
The entry's bit would never be moved, and once the entry is read and reused the
new line waits on an unrelated line or on itself. Likewise an allocation in the
cycle of a downstream B must not set the bit of the tracker freed in that cycle,
which the next commit may take for a younger line. In both cases the new
entry's predecessor bits are computed after the commit and the B of the cycle.

Decisions
=========

The following rules were decided while building the models, and the
specification must state them:

1. The interconnect holds every fill of a line, by any cluster, from the first
   AC handshake of that line on either snoop port until the bridge's downstream
   B for the line.
2. A snoop counts in ``PORTn_IDLE`` from its AC issue into the north slice until
   its CR, or until its last CD beat when the CR carries data, clean or dirty.
   ``BRIDGE_IDLE`` includes both ``PORTn_IDLE`` conditions.
3. The entry table computes an allocation's predecessor bits after the commit
   and the downstream B of the same cycle.
4. At most one snoop response of a line carries PassDirty. The message model
   shows this with the refill hold of rule 1, since only one cluster can hold
   the line dirty at the first AC handshake.
5. At allocation, predecessor bits are set only for open entries of the same
   address. A committed entry is covered by the bit of its tracker.

Replay Cases
============

Each ``tests/cases/model_*.txt`` file lists the steps of one counterexample in
order, with the outcome that the design must show. Lines starting with ``#``
are comments. Line address ``A`` is in bank 0, and ``half0`` covers bytes 0 to
31. The bank cases give cycles at the bank's input ports. The step words are
given in the following table.

============  ==================================================================
Word          Meaning
============  ==================================================================
``aw``        the I/O master raises an AW with the given fields
``w``         the I/O master sends the W beats of the last AW
``ac``        the bridge issues the AC, and the cluster model takes it
``cr``        the cluster model answers (bit 0 DataTransfer, bit 2 PassDirty)
``cd``        the cluster model sends four CD beats
``cluster``   a cluster model action: refill, store, leave, join, power off or on
``mw``        the system cache takes the downstream AW and W of the line
``mb``        the system cache returns the downstream B
``b``         the upstream B that must follow
``apb``       a register write or poll
``reset``     core reset for the given number of ``clk`` cycles
``expect``    the check that the testbench makes at that point
============  ==================================================================
