Mutant proofs of the slice
==========================

The slice's mutant check left four survivors in its last run: 16, 95, 98 and 103. The check tries a
proof of about a minute per mutant from a start of zeros and keeps the mutant when that proof is
undecided. We compared each survivor with the design in a miter of our own (``make mutant-proofs``)
until the miter either proved that every port of ``fpi_slice`` agrees in every cycle after reset
or gave a trace in which a port differs. The earlier reading was that 16, 98 and 103 mask each
other, because the wait on older entries of a set and the pending tag guard the same hazard, and
that ``last_valid`` reloads before it is read. The runs confirm the second part only.

.. list-table:: Verdicts
   :header-rows: 1
   :widths: 8 34 14 22 10 12

   * - mutant
     - change
     - verdict
     - check
     - run time
     - trace at
   * - 95
     - reset of ``last_valid`` lost (``fpi_slice_write_queue``)
     - proved
     - equivalence, k-induction, depth 4
     - 21 s
     - none
   * - 98
     - ``compare_miss`` stuck at 0 in ``enqueue`` (``fpi_slice_compare``)
     - disproved
     - counterexample search, depth 400
     - 65 s
     - cycle 273
   * - 103
     - ``older_busy`` stuck at 0 (``fpi_slice_compare``)
     - disproved
     - counterexample search, depth 400
     - 70 s
     - cycle 275
   * - 16
     - bit 9 of ``older_q[i]`` stuck at 0 in ``address_blockers`` (``fpi_slice_tracker``)
     - disproved
     - counterexample search, depth 400
     - 229 s
     - cycle 284

Run times are the wall clock of each SBY run in the run recorded here (``make -j2
mutant-proofs`` from a clean ``build/formal``, 4 min 30 s in all, with ``build/formal/summary.txt``
as its summary). Each engine process takes one core. A trace is counted in cycles from the first
cycle of reset.

Miter
~~~~~

Each mutant is a hand-written patch in ``tests/cases/mutants``, applied by make to a copy of
``rtl/`` in ``build/formal``. Both copies are read with ``read_slang`` and flattened, and then:

- Every flop behind an ICGx1 cell is moved onto ``clk`` with an enable of ENA or SE, and the cells
  are removed (``formal/ungate_clocks.tcl``). The cell's latch holds its enable through the high
  phase, so the flop loads exactly when the enable was high before the edge.
- The five macros are cut out, so that their pins become ports of the copy. The harness
  (``formal/fpi_slice_mutant_proof.sv``) decides what the read data is.
- Every flop of the mutant copy is paired with its twin in the original by name
  (``formal/pair_registers.tcl``). All 196 flops have a twin.

Both copies take the same inputs in every cycle.

Assumptions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - assumption
   * - reset
     - ``rst_n`` is low for the first 8 cycles, the minimum length of ``rst_n`` in the
       specification (Resets). After that ``rst_n`` is free, but each time it falls it stays low
       for at least 8 cycles. Ports are compared in every cycle in which ``rst_n`` is high after
       the first reset. While ``rst_n`` is low the spine's own logic is in reset and takes nothing
       from the slice.
   * - mode
     - ``test_mode`` and ``scan_en`` are 0. Scan is not covered.
   * - other inputs
     - free in the equivalence check. The counterexample search follows the spine's rules below.
   * - power-up state
     - every flop, with or without a reset, starts free, and twins start with the same value.
       The counterexample search starts from zeros instead (see below).
   * - memories
     - cut out with shared read data in the equivalence check, kept exactly for two sets in the
       counterexample search

Registers without a reset start free because the specification gives them no value. Twins must
start equal. The mutation changes logic, not the state that the chip powers up in, and with
independent starts even two identical copies differ at ``rsp_data`` and the other data ports that
have no reset and are qualified only by a valid. A shared free start covers every power-up state of
the chip, so it weakens nothing. The sign-off check's own proof starts from zeros, which is one of
these states.

The spine's rules, from the interface description (Ports of fpi_slice) and the specification
(Resets, Drain and flush), used only by the counterexample search:

- ``req_valid`` only with a request credit (12 after reset, one back per ``req_credit``) and only
  when ``rst_n`` was high in this cycle and the one before
- ``rsp_credit[L]`` only for a response of lane L that the spine holds
- ``grant_valid`` only while ``notice_valid`` is 1
- ``fill_valid`` only for an entry whose fill read was taken on the memory request port, once
- for 98 only, ``flush_start`` only while ``idle`` is 1 and no request until the walk has ended

Equivalence check
~~~~~~~~~~~~~~~~~

``formal/equivalence.sby`` proves the miter by k-induction with smtbmc and Yices 2, depth 4. The
slice has no adder wider than 8 bits (credit counters, write queue count, walk set, epoch ages), so
the known fault of the installed Yices on 64-bit sums does not apply.

- Macros. Both copies read the same free data from each macro, and the harness asserts from the
  first cycle that the macro pins agree: the enable, the address and write when enabled, the write
  data when writing. While those agree the memories hold the same words, so the shared data is
  what each copy would read. A trace that breaks the agreement fails this assertion first, so the
  cut hides no difference.
- Twins. A twin register that the relation file does not name is merged: the mutant copy reads the
  original's flop, and the next values that the two copies compute for it are asserted equal in
  every cycle. While those assertions hold, the merged model and the two separate copies go
  through the same states, so a proof of the merged model is a proof of the copies. The merge lets
  the solver see one copy of the logic that the mutation does not reach. The registers that the
  relation file names (``formal/relations/mutant_95.txt``) keep a flop in each copy and are asserted
  equal except under a condition of the harness.
- Reset register. The harness asserts that the slice's reset register holds the ``rst_n`` of the
  cycle before. It is true by construction and saves the induction from states in which the two
  disagree.

Every one of these is an assertion, not an assumption, so it is proved with the ports. Our first
runs compared two separate copies with the twins only asserted equal. Their induction step took
from under 4 minutes to more than 25 minutes on the same model, because the solver had to show the
equivalence of two copies of the slice's logic in every step. The merged model proves in 21 s.

Mutant 95 drops the reset of ``last_valid``, which then loads ``enqueue`` at the first reset edge.
At that edge ``read_valid`` and ``address_request`` are cleared, so in the following cycle the read
stage loads nothing and the compare stage's outcomes are all 0. Only the unqualified result path
carries the difference on: ``result_data_q`` one cycle later and ``rsp_data`` the cycle after, all
while ``rst_n`` is still low. The relation file allows exactly these three registers to differ, each
in its own two cycles of a reset (``reset_window_queue``, ``reset_window_result`` and
``reset_window_response``, counted from the first cycle that ``rst_n`` is low, with the power-up
cycle as a possible first reset edge), and the proof holds them equal at every other time.

Counterexample search
~~~~~~~~~~~~~~~~~~~~~

``formal/counterexample.sby`` runs bmc3 of ABC to depth 400, and SBY replays the trace into a VCD.
Every trace of a reset slice starts with the tag clear, about 260 cycles in which no request
issues. To keep those frames cheap the search starts from registers and memory words at 0 and
holds the inputs at 0 until the clear has ended, so that the solver unrolls them as constants.
Fields that only carry data (request tag, stream, epoch and location, lock numbers, fill data,
token bus) are held at 0 for the same reason. A trace from that state is a trace of the chip, since
zeros are a power-up state like any other.

Each copy has its own memories, kept exactly for two sets that the solver picks in the first cycle.
Requests go only to those sets, and a read of any other set is not allowed, so every value read is
what the macro would return. Ports are compared as the spine takes them: every valid and level in
every cycle, and the fields of a transfer while it is valid. A trace therefore shows a transfer
that differs, not only an idle data port.

The searches for 103 and 16 are directed (``FORMAL_FILLERS``). Every request is a probe of lane 0
to bucket 0 of its set. For 16 the first nine go to the second set, so that the probes that follow
take entries 9 and 10, and the first ten are sent during the tag clear, one a cycle from cycle 16
(``FORMAL_EARLY_REQUESTS``), as the interface description allows. They wait for the end of the
clear, and the frames of the clear stay constant. A restriction of the inputs can hide a trace but
cannot make one up.

Mutant 98
~~~~~~~~~

A miss no longer queues its tag write. The tag word keeps its old value until the fill installs,
and the requests behind the miss still wait, because the missing entry is an older busy entry of
their set. But the write also held the macros for one cycle, and reads issue only while the write
queue is empty. Without it the next request issues one cycle earlier. The trace (cycles after the
first cycle of reset):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - event
   * - 264
     - The tag clear writes set 255, its last. Requests go to sets 72 and 16.
   * - 265, 266
     - Probes A and B to set 72 arrive and take entries 0 and 1.
   * - 266, 267
     - A and B issue in both copies.
   * - 268
     - A misses, and probe C to set 16 arrives.
   * - 269
     - The design writes A's tag word with the fill pending. The mutant has nothing queued and
       issues C. B waits behind A in both.
   * - 270
     - The design issues C. A's notice is granted in both.
   * - 271
     - C misses in the mutant. A's fill read is taken on the memory request port.
   * - 272
     - C misses in the design.
   * - 273
     - The mutant raises C's notice (bucket of set 16), the design one cycle later.

A test that sends probes to two uncached buckets back to back, with the grant and the memory ready
at once, sees the second notice one cycle earlier and kills the mutant.

Mutants 103 and 16
~~~~~~~~~~~~~~~~~~

Both mutants take away the wait on older entries of a set, 103 for every entry and 16 for entry 9
as the older one. The earlier reading was that a pass which finds an older entry of its set in use
also finds the fill pending: that entry is either a miss owner whose tag write is in the macro, in
the write queue or on the bypass, or a waiting entry that replays ahead of every younger one. The
argument needs the pending tag word to stay in place until the install, and a flush walk removes
it. The interface description (Ports of fpi_slice) says that ``flush_start`` is ignored
unless ``idle`` is 1, but the slice does not check ``idle``. Its walk starts on any pulse while it
is itself idle and writes zero tag words over the sets that it passes, pending ones included. The
trace for 103 (set 0 is one of the two tracked sets):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - event
   * - 264
     - The tag clear writes set 255, its last.
   * - 265, 266
     - Probe A to set 0 arrives and issues.
   * - 267
     - ``flush_start`` while ``idle`` is 0. The walk starts.
   * - 268
     - The walk reads set 0. A misses, since the tag clear left its bucket invalid. Probe B to set
       0 arrives.
   * - 269
     - A's tag word is written with the fill pending. Probe C to set 0 arrives.
   * - 270
     - The walk writes set 0 with zero, so the pending bit is gone. A's notice is granted.
   * - 271, 272
     - A's fill read waits on the memory request port, which holds the walk, so B and C issue.
   * - 273
     - A's fill read is taken. B finds A in use: the design waits, the mutant misses.
   * - 275
     - The mutant raises a notice for B, a second one for the bucket whose fill is on its way.
       The design raises none.

In the design the second probe waits behind the first, which is still filling, and replays after
the install. In the mutant it misses on the cleared word and raises a second notice for a bucket
whose fill is already on its way.

The trace for 16 is the same with entry 9 as the owner. Nine probes to set 128 take entries 0 to
8 and one probe to set 0 takes entry 9, all sent during the tag clear. The first of set 128 misses
and the other eight wait behind it, so entries 0 to 8 stay in use. Entry 9 issues at cycle 275 and
misses at 277, while a flush that started at 276 reads set 0. Its pending tag word is written at
278 and cleared by the walk at 279. Probe Y to set 0 arrives at 276, takes entry 10 and issues at
280, while entry 9's fill read holds the walk. At 282 Y finds entry 9 in use: the design waits, the
mutant misses, and at 284 the mutant raises a notice for Y that the design does not.

Searches for 16 that sent every request after the clear reached cycle 281 in about 10 minutes,
then spent more than 15 minutes on the next frame, and were stopped.

Under the spine's own rule, a flush only while the block is idle and drained, the flush cannot
meet a pending tag, and the masking argument above stands as an argument. We tried to prove it as
an invariant of the design alone: no pass on a tracked set finds an older entry of its set in use
without the fill pending (``FORMAL_MASKING`` in the harness, with ``FORMAL_TRACKED_SETS``,
``FORMAL_SPINE`` and ``FORMAL_FLUSH_WHEN_IDLE``, the unchanged copy as the second copy, and the
tag word of the tracked set kept exactly). ``u_compare.found``, ``credit_available``,
``read_tag_match`` and ``forward_tag_match`` were cut to free values with ``cutpoint``, which only
adds behaviour. PDR of ABC (``abc pdr``, prove mode) ran for its limit of 2,400 s and ended with
TIMEOUT. Its frames first have to pass the 260 cycles of the tag clear, and it had reached no fixed
point. The run used an earlier revision of the harness, which brought the probes out differently,
is not part of ``make mutant-proofs`` and proves nothing.

Negative tests
~~~~~~~~~~~~~~

- Mutant 105 (``install_valid`` loads 1 instead of ``fill_valid`` out of reset, caught by the
  bench) runs through the same equivalence flow as 95, with the same relation file. The base case
  fails at step 0 in 10 s. The slice's reset register powers up high, so the mutant loads
  ``install_valid`` with 1 at the first edge and would write all five macros in the next cycle,
  where the design loads ``fill_valid`` (0). The difference is real, but it lies in the power-up
  cycle, before reset takes hold. The last check below shows the same mutant after reset.
- The check ``same`` builds the miter of the directed search for 103 with an unchanged copy and
  proves it with signal correspondence and PDR (``formal/correspondence.sby``, ``abc scorr; pdr``).
  It passes in 26 s, so the harness itself (tracked memories, spine rules, port comparison, start
  from zeros) adds no difference of its own.
- The check ``search-105`` runs the same proof on mutant 105 and fails in 42 s. In that miter the
  registers start at 0 and reset holds, so the first difference comes after reset: at cycle 11
  the mutant has installed a fill that never came, and ``idle`` and ``unlock_valid`` differ.

Findings
~~~~~~~~

- The slice did not ignore ``flush_start`` while ``idle`` was 0, although the interface
  description (Ports of fpi_slice) says it does. A flush during traffic cleared pending tag words.
  In the design the wait on older entries still kept such a set in order, which is why 103 and 16
  differed only there. Release 1.1 kept the walk as it was, because its layouts are those of the
  signed-off build. Release 1.2 fixes it (below).
- The spine never sends such a pulse. ``FLUSH`` starts a flush only when ``DRAIN`` was 1 and
  ``IDLE`` is 1, and the request ports stay closed until ``FLUSH_BUSY`` is 0 (interface
  description, Registers and Flush). A test at the top therefore cannot kill 103 or 16.
- Mutant 98 changes only timing at the ports, so a bench that checks responses by content and not
  by cycle does not see it. The notice of the second miss is the first transfer that moves.
- The traces are short directed tests at the slice ports: 98 with two misses back to back and the
  grant and the memory ready at once, 103 with a ``flush_start`` pulse while a miss is outstanding
  and two more probes to its set, and 16 the same with nine probes to another set first. At the
  top, 98 shows only in the cycle at which the second miss's notice, and so its memory read,
  moves. The traces were not run as tests. The bench kills 98 another way: ``directed_miss`` now
  checks the cycle of a hit whose macro read meets a miss's tag write (10 cycles, against 9 in the
  mutant), which the specification's pipeline and macro priority fix.

Release 1.2: the walk waits for idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fpi_slice_walk`` now starts a flush only on a ``flush_start`` pulse with the slice's registered
``idle`` at 1, which is the start condition of the interface description. The slice's extra bench
(``fpi_slice_token_tb``, run ``+seed=1``) gained two checks at the ports. A pulse while a miss
holds an entry must leave ``clear_busy`` at 0 for 20 cycles, and a flush started while idle must
write the one dirty bucket back, keep ``clear_busy`` high while that writeback is held and
invalidate the bucket. The bucket is in set 255, so that the walk reaches its end with the
writeback still held. On copies of the RTL with the release 1.1 walk, with a walk that leaves its
drain state without waiting for the memory request register, and with flush writebacks never
captured, the bench fails with these lines in turn::

  BENCH FAIL clear_busy rose at cycle 764 after flush_start while idle was 0
  BENCH FAIL clear_busy fell at cycle 1306 with the flush writeback still held
  BENCH FAIL flush writeback of the dirty bucket: not seen within 600 cycles, at cycle 1393

The sign-off mutant check of the slice on the fixed RTL (``signoff run signoff/fpi_slice.toml
--only mutants -j 3``, 467 s, with the bench before the dirty bucket moved to set 255) caught 29
of 30 mutants over all modules and 18 of 20 in control logic. The CI step on the final bench
(``make ci-bench-slice``, mutants in 939 s) gave the same counts. The survivors are 16, 95 and
103, with the same changes as the patches here, which still apply. Mutant 98 is caught by
``directed_miss``.

We then ran ``make -j2 mutant-proofs`` with the release 1.1 configuration on the fixed RTL.

.. list-table:: Verdicts before and after the fix
   :header-rows: 1
   :widths: 8 30 30 32

   * - mutant
     - release 1.1 walk
     - release 1.2 walk, same searches
     - release 1.2 walk, other checks
   * - 95
     - proved, 21 s
     - proved, 20 s
     - not needed
   * - 98
     - disproved at cycle 273, 65 s
     - disproved, 70 s
     - not needed
   * - 103
     - disproved at cycle 275, 70 s
     - no trace to frame 281, stopped after 571 s
     - 95's flow: not proved, 10 s (below); PDR stopped at frame 192 after 14 min
   * - 16
     - disproved at cycle 284, 229 s
     - no trace to frame 286, stopped after 452 s
     - 95's flow: not proved, 8 s (below); PDR stopped at frame 208 after 14 min

The searches for 103 and 16 passed the cycles of their release 1.1 traces without a
counterexample, and each further frame took about twice as long as the one before, so we stopped
them. They prove nothing, but they show that the traces of release 1.1 are gone.

Through the flow that proves 95, with every twin merged (``formal/relations/merged.txt``), 103
fails its base case at step 0 in 10 s on the twin assertions of four registers, and 16 in 8 s on
that of ``u_read.read_blockers``. For 103 this is the power-up artefact of mutant 105: the slice's
reset register powers up high, so the compare stage acts once on a free state before reset. For
16 the register itself differs, in bit 9, whenever entry 9 is an older entry of the set in use,
after reset as well, and only the ports agree. The flow cannot prove either mutant in any case,
because it cuts the macros and gives both copies free read data. In that model a pass can find an
older entry of its set in use while the tag word that it reads is not pending, and there the
design waits and the mutant does not. The masking argument rests on the tag word that the slice
itself wrote, which only an exact memory model keeps.

We also ran signal correspondence and PDR (``formal/correspondence.sby``) on the miter of the
search from zeros for 103 and 16, with both tracked sets kept exactly, the spine's rules and its
flush rule (``FORMAL_SPINE`` and ``FORMAL_FLUSH_WHEN_IDLE``), and requests free over the two sets.
After 14 minutes both were still in the frames of the tag clear (frames 192 and 208), and we
stopped them. They prove nothing. ``make mutant-proofs-open`` runs 103 and 16 through 95's flow
and counts only a proof for them (``FORMAL_PROVE_ONLY``), so it fails on both until one is proved.
``make mutant-proofs``, the CI step, no longer runs them and names them as open at its end. With
them still in it, its run (``make ci-mutant-proofs``, 143 s) gave::

  16    not-proved        equivalence          8 s
  95    proved            equivalence         22 s
  98    disproved         counterexample      77 s
  103   not-proved        equivalence         10 s
  105   disproved         equivalence          9 s
  same  proved            correspondence      28 s
  search-105 disproved         correspondence      39 s
  Mutant 16 is neither proved nor disproved.
  Mutant 103 is neither proved nor disproved.

The only case we found in which 103 and 16 could differ from the design at the slice ports has
requests during a flush walk. A flush started while idle stalls in its read of the next set while
its writeback waits on ``mreq_ready``, and requests that arrive meanwhile issue, miss and write
their tag words pending, which the walk then clears. We built that test and dropped it before
running the mutants on it, because the design itself fails it: the grant of such a miss loads its fill read into the memory request
register over the held flush writeback (``load_fill_read`` in ``fpi_slice_miss`` does not wait for
the register), and the dirty bucket is never written back. In the run, the writeback of set 5 sat
in the register from cycle 805 with ``mreq_ready`` low and was replaced at the grant of cycle 811 by
the fill read of bucket 0x2d2. The spine sends no request while any slice is flushing, so the block
never meets this. The interface description (Ports of fpi_slice, ``req_valid``) now states that
rule at the slice port.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Scan and test mode. ``test_mode`` and ``scan_en`` are 0 in every check.
- The equivalence of 103 and 16 under the spine's rules, before and after the walk fix. It is
  argued above and no proof has been completed, so both stay open and ``make
  mutant-proofs-open`` fails on them.
- The counterexample search is bounded (depth 400). Where it finds nothing, that proves nothing.
- The traces were not replayed in simulation with the behavioural macro models. They rest on the
  harness's exact model of the two tracked sets, which admits no read of another set.
- The equivalence check of 95 rests on the clock gate being modelled as a flop enable and on the
  macro cut, both argued above. The relation file, the merged twins and the reset register are
  proved with the ports, not assumed.
- The counterexample search restricts the inputs (two sets, data fields at 0, the spine's rules, a
  start from zeros). A restriction can hide a trace but cannot make one up, so it weakens only the
  runs that found nothing.
