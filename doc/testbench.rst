=====================================
I/O Coherency Bridge Testbench
=====================================

.. sectnum::

Testbench
=========

The testbench ``iocb_tb`` holds one ``iocb_top`` as ``dut`` and drives every
port of it from models of its peers. It checks the bridge at its pins only,
and the same bench runs on the RTL and on the routed netlists of either
revision. Each run selects one test with ``+test=NAME`` and may set a seed
with ``+seed=N``. A run passes when its last line is ``BENCH PASS``. A
watchdog ends a run that exceeds the cycle budget of its test.

The peers and checkers are listed in the following table.

==============================  ============================================================
Instance                        Function
==============================  ============================================================
``u_master``                    ACE-Lite write master, W beats with or ahead of their AW, random gaps and ``s_bready``
``u_cluster0``, ``u_cluster1``  snoop clusters, CR after a set round trip, dirty, clean and error answers, CD before or after CR, ``hold_cr``, fills of snooped lines, changes of filled lines and their eviction
``u_cache``                     AXI4 system cache with a memory image, set latency and response, held lines, fills held as the interconnect must hold them, evictions taken while their line is quiet
``u_apb``                       APB master on ``pclk``
``u_scoreboard``                reference model of the bridge: snoops against waiting writes, merged lines, B order and response, latency, image of the system cache
==============================  ============================================================

The clock runs at the period given by ``+period_ns``, and ``pclk`` at
10.03 ns so that the two clocks drift against each other. The core reset is
applied at its minimum length of 32 cycles in every test.

The scoreboard keeps an image of the system cache. Each downstream line is
written into it with the strobes and data that the scoreboard expects, once
its fourth W beat has been checked. At the end of every test phase, once the
bridge is quiet, each cluster gives back every line that it holds changed
(section *Refills Run*), and the whole memory of ``u_cache`` is then compared
with the image, line by line. Each phase prints the number of lines evicted
and the number of lines compared.

Runs
====

The sign-off takes at most twelve runs, and all runs together must finish
within 40 seconds. The base revision has the eleven runs below, and the final
revision adds the run ``test=regulator`` for the bandwidth regulator, which
takes 20,548 cycles. Every run gives the same trace and cycle count on the
team's simulator and on the sign-off command's simulator, and so do
``random`` seed 2, ``refills`` seeds 1 and 3 and every run of the final
revision (run record *Bench Trace on Both Simulators*). The traces were
compared before the cases of sections *Latency Run* and *Resets Run* and the
``ERRORS`` and ``OUTSTANDING`` reads of ``errors`` were added. With them, only
the cycle counts were compared, and every run has the same count on both
simulators in both revisions. Test steps are taken on the falling edge of
``clk``, each random draw is a statement of its own and outside the arms of a
conditional, and the edges of ``pclk`` lie 1 ps off those of ``clk``. The
times are processor times in the sign-off command's simulator on the base
revision in bench run *b-base*, 9.9 s for all runs together (11.9 s for the
twelve runs of the final revision in bench run *b-final*).

======================  ============================================================  =======  =======
Run                     Function                                                      Cycles   Time
======================  ============================================================  =======  =======
``test=sustained``      352 line writes at a snoop round trip of 366 cycles and a     2,590    0.21 s
                        system cache latency of 64 cycles, a quarter of the snoops
                        dirty, one W beat per cycle in the measured window
``test=idle``           no traffic for 1,600 cycles after reset, then single lines    4,500    0.17 s
                        after long gaps that meet stopped root clocks
``test=random``         random legal and illegal writes, random peer timing and       66,734   2.5 s
``+seed=1``             errors, narrow and WRAP bursts, same-line chains and age
                        order cases in bank 0
``test=refills``        fills held inside the hold window on each port and on both,   68,989   2.7 s
``+seed=2``             overlapping writes of one line, changed lines merged under
                        partial writes, then the traffic of ``random`` seed 2 with
                        refills on in both clusters
``test=errors``         every illegal AW class, snoop and downstream errors in every  16,849   0.96 s
                        write tracker slot, entry reuse before the old B, every tag
                        answered with one port late, ``OUTSTANDING`` and
                        ``ERRORS`` read at each byte address of their words and
                        ``ERRORS`` cleared from each
``test=dirty_streams``  dirty snoop data on every line, CD before and after CR        2,053    0.17 s
``test=latency``        CR to downstream AW latency of clean and dirty lines, two     9,146    0.32 s
                        lines of one bank on consecutive CRs, and a third line of
                        one bank ready together with two older ones (section
                        *Latency Run*)
``test=port_disable``   cluster power-down and power-up sequences under traffic,      3,553    0.33 s
                        both ports disabled
``test=resets``         core and APB resets during traffic, drain and reset           34,486   1.8 s
                        sequences, accesses in the first cycles after reset, a
                        core reset at every phase of an APB access (section
                        *Resets Run*)
``test=full_queues``    each snoop port's AC queue held full by a slow ``acready``,   8,207    0.31 s
                        each port's CR held until every line waits on it, the
                        downstream W channel stopped in long stretches
``test=small_writes``   single and two-beat writes at one write every four cycles,    7,589    0.38 s
                        then narrow bursts from every start offset
======================  ============================================================  =======  =======

Queues
======

A queue that no run fills to its depth leaves its full state and the wrap
of its pointers unchecked. The queues of the design and the runs that fill
each to its depth are given in the following table. A run fills a queue of
every bank or port unless the table names one. Depths are those of 24 lines
per bank.

==============================  =====  ============================================================
Queue                           Depth  Runs that fill it
==============================  =====  ============================================================
ingress AW input FIFO           2      every run but ``idle`` and ``latency``
ingress W input FIFO            2      every run
AC queue of a snoop port        4      ``full_queues``
snoop order store of a port     96     ``sustained``, ``errors``, ``small_writes``, ``full_queues``
write tracker                   128    ``errors``
ingress W job queue             8      every run but ``idle`` and ``latency``
W buffer credits of a bank      4      ``random``, ``errors``, ``resets``, ``small_writes``,
                                       ``full_queues``
line free list of a bank        24     ``sustained``, ``errors``, ``small_writes``, ``full_queues``
                                       (bank 0 also ``random`` and ``dirty_streams``)
snoop tag queue of a port       96     ``sustained``, ``errors``, ``small_writes``, ``full_queues``
commit queue of a bank          3      ``errors``, ``small_writes``, ``full_queues`` (bank 0 also
                                       ``port_disable``)
arbiter W job queue             8      ``sustained``, ``errors``, ``port_disable``, ``small_writes``,
                                       ``full_queues``
W buffer                        9      ``full_queues``
W beat buffer of a bank         4      ``resets`` (some banks also ``random``, ``errors``,
                                       ``dirty_streams``, ``port_disable``, ``small_writes``)
completion trackers of a bank   8      ``errors``, ``port_disable``, ``small_writes``, ``full_queues``
                                       (bank 0 also ``random`` and ``dirty_streams``)
south AW and W slices           2      every run but ``idle`` and ``latency`` (W slice every run)
south B slice                   2      ``random``, ``errors``
north AC slice of a port        2      ``random``, ``full_queues``
north CD slice of a port        2      every run but ``idle`` and ``port_disable`` (port 0 not in
                                       ``sustained``)
east AW slice                   2      ``random``, ``refills``
north CR slice of a port        2      none, see below
==============================  =====  ============================================================

The entries for ``random`` were found on both of its seeds, and seed 2 now
runs inside ``refills``. Of the queues listed for ``random``, only the east
AW slice has no other run that fills it, and both ``random`` seed 1 and
``refills`` fill it (run record *Bench Refills*). The other queue levels of
``refills`` have not been measured.

The levels of the commit queue were read from the RTL of both revisions with
three places per bank. ``latency`` never leaves a request in it, because an
empty queue passes a request on in the cycle in which it arrives, and the bank
arbiter grants it there.

The snoop order store of a port counts its store, its next stage and its head
stage together. A line waits on a port at most once, so these hold at most
96 tags, of which the store itself holds 94 while both stages are loaded.

The north CR slices are never full. The ingress holds ``snpN_crready`` high
whenever the head of the port's order store holds a snoop, and a snoop's tag
reaches the head at least one cycle before its CR can reach the ingress. The
slice therefore passes every CR on in the cycle after it is taken.

Full Queues Run
===============

The run ``test=full_queues`` has the following phases, each of which ends
with every write answered and the bridge quiet.

=====  ============================================================
Phase  Function
=====  ============================================================
1      cluster 1 takes an AC address in about 5% of cycles while 48 lines are written
2      the same on cluster 0
3      cluster 1 holds its CRs while 40 lines more than the bridge holds are written. Once every line of
       the bridge waits on port 1, the run checks for 200 cycles that no AW is
       taken and no further AC is issued, that ``OUTSTANDING`` reads the number
       of lines and that ``STATUS`` shows port 1 and the bridge busy. The CRs
       are then released, and the scoreboard checks each answer against its
       line and each line downstream.
4      the same on cluster 0
5      64 lines with the downstream W channel stopped for 24 cycles at a time
       and opened for one to four cycles between stops
6      both clusters hold their CRs for 32 lines and release them together
=====  ============================================================

The number of lines is read from ``CONFIG``, so the run holds at any built
value of ``LINES_PER_BANK``. Phases 3 and 4 start from pointers that earlier
phases have left inside the order store, so both stores wrap while full.

Latency Run
===========

The scoreboard judges every line that meets the conditions of the Interface
document, section *Latency*, against the bound given there, in every run. It
prints the figures in the following table, and ``scripts/latency.tcl`` holds
the net figure of ``latency`` and ``sustained`` to 5 cycles and reports the
gross figure beside it.

====================================  ======================================================
Figure                                Meaning
====================================  ======================================================
``snoop_to_aw_max_cycles``            worst latency less the cycles by which the bound grew
                                      (net)
``snoop_to_aw_gross_max_cycles``      worst latency before any cycle is excused (gross)
``snoop_to_aw_lines``                 lines judged
``snoop_to_aw_stalled_lines``         lines whose bound grew
``snoop_to_aw_behind_two_lines``      lines whose AW was first valid within three cycles
                                      after those of two other lines of the same bank
====================================  ======================================================

The run ``test=latency`` builds a third line that becomes ready together with
two older lines of its bank. The first writes to lines X and Y go downstream,
and the system cache holds their B. Second writes to X and Y are snooped and
wait for those Bs. A write to Z, of the same bank, is snooped with the CRs of
port 1 held, and 40 cycles later Z's CR and the two Bs are released, with
``m_awready``, ``m_wready``, ``s_bready`` and ``acready`` high.

Ten sets move the release of the Bs from two cycles before to two cycles after
that of the CR, and the run fails unless at least one Z has its AW first valid
right behind those of X and Y. One more set, without dirty data, places Z's CR
handshake at the start of cycle 0 and ``m_bvalid`` for the Bs of X and Y in
cycles 0 and 1. The run prints the first valid cycle of each AW and fails
unless the bound judged Z and Z followed both older lines. With two commit
queue places per bank, Z waited for a place and the set failed the bound. The
first valid cycles of the set are given in the following table.

=====  ==============================  ================================
Line   AW first valid, two places      AW first valid, three places
=====  ==============================  ================================
X      cycle 4                         cycle 4
Y      cycle 5                         cycle 5
Z      cycle 8, bound 7                cycle 6, bound 7
=====  ==============================  ================================

Resets Run
==========

The run ``test=resets`` ends with a core reset across single APB accesses,
which are a read of ``ID``, a read of ``SNOOP_EN`` written to 1 just before,
and a write of 0 to ``CTRL``. For each access ``rst_n`` falls first in its setup
phase and then 1.2 ns later in each pass, finer than one eighth of a ``pclk``
cycle, until the access ends before ``rst_n`` falls. Each reset lasts 32
``clk`` cycles, and the next access starts more than four ``pclk`` cycles after
the release.

A cut access must end with ``apb_pslverr`` = 1. It may end without the error
only if ``apb_pready`` rose within ``APB_RESET_OKAY_CYCLES`` (5 ``clk``
cycles) after ``rst_n`` fell, and then a read must return the value from before
the reset (the bench's ``ID_VALUE`` for ``ID``, 1 for ``SNOOP_EN``). An access
that ended before ``rst_n`` fell must end normally. The longest time from
``rst_n`` falling to ``apb_pready`` rising among the accesses cut without an
error is printed as ``FIGURE apb_reset_okay_max_clk_cycles``. The outcomes of
each access are given in the following table.

=================  ======  ===========  ==============  ======
Access             Passes  ``pslverr``  No ``pslverr``  Cycles
=================  ======  ===========  ==============  ======
``ID`` read        35      31           3               3,001
``SNOOP_EN`` read  43      39           3               5,922
``CTRL`` write     35      30           4               3,001
=================  ======  ===========  ==============  ======

In the last pass of each access the access ended first. The worst time of an
access cut without an error is 3.30 ``clk`` cycles in both revisions.

Refills Run
===========

The run ``test=refills +seed=2`` checks the bridge together with the rule of
the Integration Notes, section *Refill Hold-Off*. Both clusters read lines
back from the system cache while the bridge writes them, and the cluster that
may hold a line dirty changes some of its bytes, so that the next snoop of the
line returns them as dirty data. The models behave as follows.

- A cluster with refills on plans a fill of a snooped line with a chance of
  50%, 0 to 150 cycles after the AC handshake. After the fill, the cluster
  that may hold the line dirty changes some of its bytes with a chance of 60%,
  up to 30 cycles later. A snoop takes the copy away. CleanInvalid returns a
  changed copy as dirty data, and MakeInvalid drops it, since the write
  covers the whole line. Lines without a copy are answered as in every other
  run.
- ``u_cache`` keeps the hold window of each line as an interconnect that
  carries the I/O master's writes can. It follows every legal write from its
  ``s_aw`` handshake to its ``m_b`` handshake, which the ``m_bid`` names
  through the ``m_awid`` of the write's ``m_aw``. A line is inside its window
  while one of its writes has had an AC handshake and no B.
- An AC on a port goes to the oldest write of its line that has no ``m_aw``
  and no AC on that port. A write during whose life the port was disabled
  (by the bench's record of ``SNOOP_EN``) is passed over while a later write
  of the line still waits on the port. The ``m_aw`` of a line goes to its
  oldest write without one. A core reset drops every write followed, since
  none of them will get its B.
- A fill is due 6 to 16 cycles after its request, waits while its line is
  inside the window, and then returns the line as the system cache holds it
  at that edge.

The run has the phases in the following table. A write of phases 1 and 2 is
a full-line write whose downstream B is held for 120 cycles, and each filled
line is changed and then written over by a partial write.

=====  ============================================================
Phase  Function
=====  ============================================================
1      fills inside the window, from port 0, from port 1, and from both
       ports at once on a line of each owner
2      two overlapping writes of one line, with fills from both ports and
       from port 1, held through both B of the line
3      fills of a quiet line that was written before and of one that never
       was, which return without a hold
4      power-on, then the traffic of ``test=random`` with seed 2, with
       refills on in both clusters
=====  ============================================================

The run checks that the nine fills of phases 1 and 2 were held, that every
changed copy of phases 1 to 3 was passed as dirty data once, and every byte
as described below. Phase 4 starts the models from the random states of seed
2, and the refill choices come from streams of their own. The settings and
writes of ``random`` seed 2 are therefore drawn again, except where a draw
depends on timing: the W data, and the storm of the bank order cases, whose
two branches share one stream. The snoop answers and the timing differ
wherever a cluster answers from its copy.

The reference assumes the following order of fills, changes and writes.

- A fill is ordered after every write of its line whose first AC handshake,
  on either port, came before the edge at which the cluster installs the
  fill, and before every other write of the line. The cluster installs a fill
  ahead of a snoop of the same edge. The expected contents of the fill are
  the image of the line after the newest write of the first kind, and the
  data returned is checked against it once that write has left.
- A change is ordered at the edge at which the cluster makes it. A snoop
  takes the copy as it is at the AC handshake, and a cluster never changes a
  line in the edge of its snoop.
- The dirty data of a changed copy is not taken from the CD beats. The
  scoreboard predicts it from the expected fill with the cluster's changes
  over it, and the downstream bytes outside the write's mask must equal that
  prediction. An acknowledged I/O byte that a stale copy brings back
  therefore fails the downstream byte check and the image check.
- Only the cluster that may hold a line dirty changes it, so at most one
  snoop answer of a write carries PassDirty, as the Specification assumes
  in section *Protocol Model Findings*.
- Dirty data from a cluster that holds no filled copy is taken from the CD
  beats, as in every other run.
- The image holds what the system cache must hold. Changes that no snoop has
  yet taken stay in the cluster until the end of the phase.

At the end of every phase the clusters evict their changed lines, one at a
time, straight into ``u_cache``. ``u_cache`` takes an eviction only while no
write of its line is followed, and gives ready one edge after the line is
offered. The scoreboard fails an eviction of a line with a write in flight,
predicts the evicted line from the expected fill with the cluster's changes
over it, checks every byte and writes the line into the image. It also fails
the phase when a changed line is still held after the write-back. A snoop
that takes an offered line cancels the eviction.

Refills in Other Tests
======================

The plusarg ``+with_refills`` turns refills on in both clusters, at the rates
of phase 4 of ``refills``, in any test. It is not a sign-off run. With it, the
clusters follow the power sequences of the Integration Notes, section
*Snoop Port Power Sequences*. Before its port is disabled, a cluster
stops allocating, waits for its fills on their way and gives back every line
(changed lines as evictions, clean lines dropped). It allocates again only
after the drain that follows the enable. ``port_disable`` then writes each of
64 lines several times, so that the writes of one line meet different port
settings, where it otherwise writes 560 lines once.

A core reset with the peers resets the clusters, which lose their copies, and
the scoreboard drops them as well. A core reset alone, which the Interface
document allows only on a drained bridge, leaves the copies in place on both
sides.

