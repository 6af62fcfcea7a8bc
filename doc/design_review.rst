=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and every finding below was shown with its failing case. The first review
gave R1 to R13. The plan was fixed, and a second review of the revised plan
gave P1 to P5, which were fixed in the plan as well. A review of this
specification against the plan's figures, the kit's views and the locked
limits gave S1 to S13, and the specification carries their fixes. The protocol
models then gave M1 and M2, which were fixed in the rules and the RTL before
the RTL was committed. After the first routed pass, its sign-off, flat timing
and clock figures gave C1, C3, C4 and C7 to C9, and a review of the closure
plan against the budgets gave C2, C5 and C6 and corrected the first wording
of the rule in C1. The mutant proofs of release 1.1 gave V1, which release
1.2 fixes. The rebuild's own checks gave D1.

The last column names the testbench run (``+test=`` name), ``make model``
for the Murphi models of the document Protocol models, or the flow check that
covers the row. Every testbench run named here passes and both models report
no error. A check marked not run yet has not been run. The C rows give the
figures of the closure pass; the release 1.0 run (``make signoff`` from a
clean checkout of commit 76bd4ea, record Release 1.0) measured every one of
them again and found them unchanged. The slice's ECO rounds and the top's ECO
stages after that release (records ECO, second round, ECO, third round and Top
ECO and supply patch) gave the layouts that sign-off passes at both levels,
and the C rows give their figures where they changed. The run of ``make
signoff`` from a clean checkout of commit 4487236 (record Closure run from a
clean checkout) measured every one of those figures again and found them
unchanged, so each C row's final run is that one. Release 1.1 carries those
layouts (record Release 1.1).

First review of the plan
========================

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Request with no tracking entry. Ten probes to one uncached bucket: the
       first misses and the next seven wait on its fill in entries 2 to 8.
       Credits stop only then, so the requests already in stages T+2 to T+5
       find no free entry. Stalling them instead keeps the fill from its macro
       cycle, ``mem_fill_ready`` falls and all slices hang.
     - high
     - A request takes its entry on entering the slice, so a credit stands for
       a free entry. A completed request frees it at compare. Fill installs
       never wait behind requests.
     - ``directed_miss``, ``make model``
   * - R2
     - The other lane overtakes a held insert. Lane 0 insert B to a locked
       bucket is held while lane 1 probe P to the same bucket, accepted in the
       same cycle, goes on and misses B's entry. Lane 0 also won every release,
       so lane 0 inserts starved lane 1.
     - high
     - Later requests of either lane to a bucket with a held request are held
       behind it, and held requests leave in acceptance order (hold buffer,
       see P4).
     - ``directed_hold``, ``directed_order``, ``make model``
   * - R3
     - New requests overtake requests waiting on a fill. The fill for insert
       I's miss installs, probe Q to the same bucket is taken from the queue
       before I and the waiting probe replay, and Q misses I's entry. A
       request to another bucket of the set could evict the bucket first.
     - medium
     - The set stays marked until its last waiting request has replayed, and
       replays go ahead of new requests.
     - ``directed_miss``, ``make model``
   * - R4
     - Locks on the wrong buckets. A probe miss on X that evicts dirty Y left
       X and Y in flight without a lock. With a lock for every insert the
       table needed 34 of 32 entries and capped the block near 1.78 requests
       per cycle.
     - medium
     - Locks come from miss notices, one for the fill and one for a dirty
       victim, and are freed at the install and at the writeback's link
       handshake. About 21 entries are used at 1.9 per cycle.
     - ``directed_hold``, ``workload_inserts``, ``make model``
   * - R5
     - No spare cycle on a hit. The handshake is at edge T and the response
       port register loads at T+8, so a hit takes all 9 cycles counted from
       handshake to handshake.
     - medium
     - The hit is booked at exactly 9 cycles. An added slice stage would turn
       the merge register into the response port register.
     - ``uncontended`` (9 cycles)
   * - R6
     - Stale fills after rst_n alone. Five fills are outstanding when rst_n
       clears the read table. After the tag clear the first stale fill is
       installed as the next miss's bucket and later written back over it.
     - high
     - The fabric's end of the link is reset by rst_n and drops its
       outstanding reads. ``mem_fill_ready`` and ``mem_req_valid`` stay 0
       through reset and tag clear.
     - ``directed_resets``
   * - R7
     - Entries outside the epoch window. An entry of epoch 0 that is never
       touched reads as newer than every request from epoch 32 on, and at
       epoch 64 a probe returns a location 64 epochs old.
     - high
     - ``EPOCH_FLOOR`` and the 32-epoch window, entries outside it are
       empty, and software rewrites entries before the floor passes them.
     - ``directed_epoch``
   * - R8
     - Ports accept as reset asserts. rst_n falls just after edge k with
       ``req0_valid`` and ``req0_ready`` high, the engine counts a transfer at
       k+1 and the ingress register takes its reset value there.
     - high
     - The synchronizer output asserts at once and gates every handshake
       output of its domain. Minimum reset lengths are specified (see S1).
     - ``directed_resets``
   * - R9
     - Registers in the APB domain. Counters there miss 97% of 1.7e9 events
       a second, and a drain bit cleared by apb_presetn alone reopens the
       request ports during a drain.
     - medium
     - Control, status, floor and counters are in the clk domain and cleared
       by rst_n only. An APB access during rst_n or the tag clear ends with
       ``apb_pslverr``.
     - ``workload`` (counters), ``directed_resets``, ``directed_apb``
   * - R10
     - Wires in the lower spine. Six fill buses, six request buses and the
       lanes made about 3,580 wires north of the south row against about
       2,890 tracks.
     - high
     - One shared fill bus with a valid per slice and one request bus per
       column joined row by row (see S7 for the recount).
     - global route of ``fpi_top`` (runs/top_layout.rst): no overflow on
       any layer, M3 and M5 at 50% and 48% of their tracks; the guide map
       of the spine's south end is in the record; detailed routing ended
       with no marker
   * - R11
     - Hold buffers over 10% of the cell area with BUFx2 as the only delay
       cell, about 12% with the boundary margin, macro inputs, scan and the
       spine's captures.
     - high
     - HB1xp67 to HB4xp67 freed for hold repair, macro clocks moved (see
       P5), the receiving side owns the boundary margin (see S5, replaced
       by C1).
     - ``make cell-mix`` on both routed levels: hold cells are 9.52% of the
       assembled cell area (slice 10.25% after its ECO, top 8.00%);
       ``make flat-timing`` meets hold on every boundary path at FF
   * - R12
     - IR share. A mesh with bumps 50 um apart dropped 2.7% at 1.6 W/mm2 fed
       at one point a bump and 1.3% fed across the pad, and the macro rows
       draw 2.9 W/mm2, so the top's 1.5% share was short.
     - medium
     - 1.0% in the slice and 2.0% at the top, each bump given as several
       points across its pad (see S11).
     - IR check at both levels: the slice drops 0.72%, the top 10.3% in
       the rows along the die edges that its straps do not reach (listed
       in ``signoff/pending``)
   * - R13
     - The spine's south edge held about 707 pins against 625 slots on M5 at
       two tracks.
     - medium
     - The pins go on M5 and M7 and may spread under the inner halves of the
       columns.
     - floorplan check (pin sides and layers), global and detailed route of
       ``fpi_top`` with no overflow and no marker

Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - Expired entries in cached buckets. Software clears an expired entry in
       the DRAM table while a slice caches its bucket. The cached copy keeps
       the entry, and a later writeback of that bucket restores it.
     - high
     - Fixed. ``CTRL.FLUSH`` writes back and invalidates every cached
       bucket, and software edits the DRAM table only while drained and
       flushed.
     - ``directed_flush``, ``directed_epoch``
   * - P2
     - Requests after rst_n before the floor is restored. The floor resets to
       0 while the engines run at epochs 30 to 45 of the old floor 30. Entries
       of epochs 32 to 45 now count as empty, so probes miss them and inserts
       overwrite them, and new inserts of those epochs are written as empty
       entries.
     - high
     - Fixed. ``DRAIN`` resets to 1, and software clears it after writing
       ``EPOCH_FLOOR``.
     - ``directed_resets``
   * - P3
     - One response queue per slice. A slice's head response belongs to lane 0
       while lane 1's arbiter wants that slice, which caps the merge at 1.875
       per cycle.
     - high
     - Fixed. A queue per slice and lane, each lane with its own arbiter,
       and response credits per lane.
     - ``workload``, ``random_backpressure``
   * - P4
     - Stalling a lane for a held insert. One insert to a bucket with a fill in
       flight stalls its lane for about 100 cycles, requests to every other
       bucket included.
     - medium
     - Fixed. An eight-entry hold buffer shared by both lanes. Only requests
       to the held bucket wait, and a lane stalls only when the buffer is
       full or behind an older stalled request to its bucket (M1). Measured,
       a held request also costs its lane about one cycle for the registered
       hold mark. A hold release now stops the other head only when both
       write the same distribution queue.
     - ``directed_hold``, ``workload`` (hits drawn evenly from the buckets
       the cache holds, fills in flight included, 1.987 requests per cycle,
       seed 10), ``workload_recent`` (hits concentrated on the 32 buckets
       that missed last, 1.893 in ``make sim``, seed 10, below the 1.9
       target and open)
   * - P5
     - Macros clocked 60 ps late. The macro inputs then need 50 + 60 ps of
       hold, which takes several delay cells on each of a slice's 338 macro
       inputs.
     - medium
     - Fixed in the plan. The macro clock pins are taken one level up the
       tree, about 60 ps earlier than the registers that drive them, which
       moves 60 ps from the address setup to the read path (see S6).
     - Built: each macro's clock pin is driven by a buffer of its own on the
       ungated tree net that puts it about 60 ps ahead (53 to 65 ps at SS in
       the slice's tree stage, runs/slice_layout.rst). Hold repair after the
       tree found no macro input short. Hold at FF and the hold-cell share
       come from sign-off and the cell-mix script.

Review of the specification
===========================

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The reset assertion path crosses the spine. rst_n enters at the south
       end and the request and response ports are at the north end, about
       385 um away. Timed as a port-to-port path with the 0.555 ns input
       budget and the 0.500 ns output budget it has 21 ps. If the ingress
       logic took its reset straight from the synchronizer, an assertion just
       before an edge could reset the ingress register at that edge while the
       gated ready reaches the engine too late, which is R8 again.
     - high
     - The assertion path is asynchronous, bounded to one clk period with
       the output budget by a max-delay constraint, without a hold check.
       The spine's flops take their synchronous reset from a register after
       the synchronizer, so they enter reset one edge after the gated ports
       close. The slices take theirs through two spine registers and one of
       their own, two edges after the spine's flops. Open for the
       APB domain, whose flops still take their reset from the synchronizer
       that gates ``apb_pready``.
     - ``directed_resets``; the top's sign-off passes constrained and
       exceptions with the constraint, and the slack of the assertion path
       itself was not read
   * - S2
     - ``DRAIN`` cleared during a flush. An insert reaches a set after the
       flush has read it for the writeback and before it writes the tag word
       invalid. The insert reports ``INSERTED`` and its entry is lost.
     - high
     - The request ports stay closed while any slice is clearing or flushing,
       whatever ``DRAIN`` holds.
     - ``directed_flush``
   * - S3
     - ``FLUSH`` written while not drained is ignored, and ``FLUSH_BUSY``
       then reads 0 as after a finished flush. Software that skips the wait
       for ``DRAINED`` edits the DRAM table under cached buckets.
     - low
     - None in hardware, the register map is fixed. The software sequence
       waits for ``DRAINED`` first, and a read after an accepted flush write
       sees ``FLUSH_BUSY`` at 1.
     - ``directed_flush``
   * - S4
     - The fabric's reset rule did not say what happens to writes. A
       writeback of Y is accepted at edge k and rst_n falls at k+1. If the
       fabric drops it, Y's inserts are gone and the DRAM table after the
       reset is unknown to the reference model. Dirty cached buckets are lost
       in any case.
     - medium
     - The fabric performs the writes that it has accepted and drops only its
       unanswered reads. The loss of dirty cached buckets is specified, and
       software flushes before a planned rst_n.
     - ``directed_resets``
   * - S5
     - Boundary hold counted from the clock edge. The spine captures 3,232
       slice output bits, and 60 ps at FF is two HB4xp67 a bit, 660 um2, which
       with about 175 um2 of scan repair is 10 to 15% of the spine's estimated
       cell area.
     - high
     - The margin counts from the launching register's clock-to-output
       (about 30 ps at FF, every boundary path starts at a register), so the
       spine adds about 30 ps, one HB4xp67 a bit, about 6 to 9%. The slice
       owns all 60 ps at its inputs (minimum input delay -0.050 ns), about
       8% of its placed cell area. C1 replaced this with a margin shared by
       sender and receiver.
     - ``make cell-mix`` on both routed levels: hold cells are 9.52% of the
       assembled cell area (slice 10.25% after its ECO, top 8.00%);
       ``make flat-timing`` meets hold on every boundary path at FF
   * - S6
     - The macro clock advance of P5 is an SS figure. At FF it is about
       33 ps, and the macro input hold needs 30 + d + 33 >= 50 + 10 + 3, so
       d >= 0, and about 5 ps more with the 10% derate on a typical-only
       view.
     - low
     - The 60 ps advance at SS is kept, so the macro pins stay inside the
       skew budget, and hold repair may add one HB1xp67 per macro input (338
       a slice, about 20 um2).
     - slice sign-off after the ECO: hold at FF fails by 34.7 ps, its five
       worst paths ending at registers behind spine inputs (the other 37
       endpoints were not read for macro pins); hold cells are 10.25% of
       the slice's cell area (``make cell-mix``)
   * - S7
     - The busiest spine cut is below the north row. The per-slice buses of
       the three lower rows, the column request buses, the fill bus and the
       control lines make about 2,240 wires there against about 2,890 tracks
       (77%), before H-tree, power vias and repeaters, where the north-end
       logic sits. The first count put 1,200 wires north of the south row and
       left out notices, grants, unlocks and control.
     - medium
     - No change before the first global route of the top. The die width is
       held open to about 317 um (a 70 um strip with about 3,370 tracks) in
       case that route overflows at this cut.
     - global route of ``fpi_top`` (runs/top_layout.rst): no overflow on
       any layer, M3 and M5 at 50% and 48% of their tracks; the guide map
       of the spine's south end is in the record; detailed routing ended
       with no marker
   * - S8
     - The spine stores about 12,000 flops: queues 3,104, response queues
       3,072, memory request merges 2,416, lock table 928, hold buffer 800,
       ingress 448 and about 1,100 more. That does not fit the 16,000 cells
       estimated for it.
     - medium
     - The spine is planned at 32,000 cells, its size setting. The spine
       mapping estimate is about 37,400 cells and 13,202 flops, above the
       setting and inside the size check's 48,000.
     - spine mapping estimate, top placement 1, sign-off size check not run
       yet
   * - S9
     - A released held request has no write port. Both lanes write slice s's
       queue in the cycle in which the hold buffer releases a request for
       slice s, which makes three writers on a queue planned with two write
       ports, and the order among them was not stated.
     - medium
     - The queue has a third write port for the release, which is written
       ahead of the lanes' requests of the same cycle. A request checked in
       the cycle in which its bucket's last held request leaves is written
       behind it.
     - ``directed_hold``, ``make model``
   * - S10
     - The lanes are coupled through response backpressure. With
       ``rsp0_ready`` held at 0 the lane 0 response queues fill, the slices
       stop issuing lane 0 requests, the shared queues fill and lane 1 stops.
       An engine that waits for a lane 1 response before it takes lane 0's
       deadlocks.
     - medium
     - None in hardware, sharing the queues is the design. The interface
       specification requires the engines to take each lane's responses
       independently.
     - ``random_backpressure`` (long stall of one response lane)
   * - S11
     - The top's IR share at the macro rows. Scaling R12's 1.3% at 1.6 W/mm2
       to a bump cell wholly over macro rows at 2.9 W/mm2 gives 2.4% against
       2.0%.
     - medium
     - None yet. A 50 um bump cell covers at most 42 um of a macro row, so
       about 2.0% is expected. The top's ir check decides and the share is
       not raised.
     - IR check of ``fpi_top``: the spine strip drops at most 0.6% and the
       die-edge rows 10.3%, a gap in the grid; the top's analysis holds no
       cell over the slices, whose own run drops 0.72%
   * - S12
     - Scan chains are unbalanced. The three spine clk chains hold about
       4,000 flops each and the slice chains about 825, so the spine sets a
       shift time five times that of the slices.
     - low
     - None, the 36 scan ports are fixed and the cost is test time only.
     - ``make scan-shift`` on the final netlists: all 36 chains shift (spine
       clk chains of 4,393 flops, slice chains of 800 to 803)
   * - S13
     - An APB access during rst_n cannot end in the next apb_pclk cycle. The
       APB side learns of the clk side's reset through a two-flop
       synchronizer, so an access that starts just after rst_n falls has
       already raised its request.
     - low
     - Such an access ends after at most one wait state once the APB side
       has seen the reset, and within five wait states otherwise, normally or
       with ``apb_pslverr``.
     - ``directed_resets``, ``directed_apb``

Protocol models
===============

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - A held insert passes a stalled request of the other lane. Lane 0 probe
       C to locked bucket X stalls on a full distribution queue, and lane 1
       insert D to X, accepted after C, is checked past it into the hold
       buffer. D leaves the hold buffer when X is unlocked and enters the
       queue ahead of C, so C answers ``HIT`` where the reference gives
       ``MISS``. The same holds for an insert stalled on a full hold buffer
       and a probe of the other lane.
     - high
     - Fixed. A request waits at the check while an older request to its
       bucket is stalled there in the other lane, whatever stalls it.
     - ``make model``, ``directed_order``
   * - M2
     - A new request passes a replay still in the pipeline. Probe P misses
       and waits for its fill, and after the install its replay is held back
       because lane 0 has no response credit. Lane 1 insert R to the same
       bucket is issued, P's replay follows one cycle behind, and R passes
       compare first because P is no longer waiting. P answers ``HIT`` where
       the reference gives ``MISS``.
     - high
     - Fixed. A request passes compare only if no older tracking entry of its
       set is in use, counting an entry whose replay is in the pipeline, and
       a set stays marked until its last waiting request has passed compare.
     - ``make model``, ``directed_miss``

Review of the closure plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The receiving pin paid the whole hold margin. Every slice input had a
       minimum input delay of -50 ps, so with 10 ps of hold uncertainty each
       input needed 60 ps of delay of its own. On the token stage (0.60 ns
       in, 0.56 ns out) ``tok_in`` kept 0.476 ns to its register at SS, and
       the delay cells overfilled it (setup -48.4 ps). The grant inputs had
       no setup room for delay cells and missed hold at FF by -34.7 ps. Flat
       timing met hold on every boundary path by at least +1.7 ps, and the
       slice's hold cells reached 10.25% of its cell area. The fix of R11
       had caused this.
     - high
     - Sender and receiver share the margin. Slice outputs change no sooner
       than 30 ps after the mean clock and inputs may change 10 ps before
       it. At SS the two ends' maximum delays must add up to at least the
       cycle plus the wire and the clock terms. At FF the receiver's minimum
       input delay is at most the sender's guaranteed minimum less tap spread
       and OCV. A rule that capped the sum at the cycle would have passed
       each slice alone while w1 to w2 missed by about 89 ps flat. The 40 ps
       between the minima stand against an estimated 50 ps of tap spread and
       OCV at FF, which the closure layout decides (specification, Timing
       budgets). On the token bus, where every input but a column's first
       is the previous slice's token output, the receiver takes the
       sender's guarantee: tok_out changes no sooner than 60 ps after the
       mean, 77.8 ps at FF in the slice's own extraction, and tok_in may
       change 20 ps after it.
     - budget derivation in the specification (Timing budgets);
       ``make budget-check`` on all eight placements; slice sign-off;
       ``make cell-mix`` at each level. Closure pass: hold cells 7.49% of
       the slice's cell area, 7.86% of the top's, 7.62% assembled (met); the
       budget check fails 698 times at SS and 877 at FF, and the slice still
       misses hold at FF on its token inputs by 28.6 ps, whose register sits
       70 ps after the mean arrival (open). With the token budgets split by
       the sender's guarantee, the slice's fifth ECO round meets hold at
       every corner in slice sign-off (record ECO, third round)
   * - C2
     - Budgets read from a clock that closure moves. The spine's port
       registers averaged about 472 ps at SS against slice registers up to
       614.7 ps, 50 to 90 ps early. Budgets read from that layout, followed
       by a spine tree matched to the slices, would cost the spine-to-slice
       inputs 50 to 90 ps of setup and the slice-to-spine paths 30 to 50 ps
       of hold, and spine to ``u_slice_w2`` at FF would go from +1.7 ps to
       about -28 ps with the shared margin.
     - high
     - The clock structure is settled first (C4). Arrivals are measured from
       the launching register's own clock pin, and tap spread, spine-to-slice
       offset and OCV are separate terms of each budget. The budget check is
       run again after every change of the tree.
     - ``make budget-check`` and ``make flat-timing`` at FF on the final
       tree. Closure pass: flat hold at FF from the spine into the slices
       misses by up to 19.7 ps, and the budget check fails at FF (open).
       On the slice of the fifth ECO round: -4.8 ps into u_slice_e0, and
       1,609 budget failures at FF, the new ones on the token inputs, whose
       launching registers' leaves the check does not count (open). After
       the top's ECO: -4.4 ps into u_slice_e0 at FF and 1,565 failures
       (open). After the flat hold swaps: flat hold met at FF (+2.0 ps into
       u_slice_e0, closed); 1,565 budget failures at FF (open)
   * - C3
     - The top's func mode timed the shift paths at 900 MHz. Its func
       constraints held only test_mode, so ``scan_in[19]`` to
       ``u_slice_e0`` missed setup by -127.3 ps in sign-off and -348.3 ps
       flat, and scan_en to the APB read data by -120 ps flat, while the
       slice holds scan_en low in func.
     - high
     - The top's func sign-off and flat run hold scan_en and test_mode low,
       which with the test_mode gates of C6 leaves no func path through the
       slices' chains. The slice's hand-off views are written for each mode
       from that mode's constraints.
     - the top's sign-off in func; ``make flat-timing`` in func. Closure
       pass: no scan path is timed in func at the top, and flat timing in
       func finds none (closed)
   * - C4
     - The clock tree missed every clock target. Taps arrived at 254 to
       277 ps against an estimate of 233 ps, the spine's registers at 421.7
       to 627.9 ps, and the slice's own tree took 294 ps with 72 ps of skew.
       Insertion was 627.9 ps, skew 206.2 ps and tap spread 23.0 ps, and
       1,676 registers were over the port skew limit. The H-tree's doubled
       width of 0.064 um is illegal on M6 and M7 (847 DRC markers).
     - high
     - A clock budget in the specification (Clock tree), an H-tree that is
       symmetric by construction with a legal 0.16 um rule, a shallower slice
       tree of SLVT buffers up to BUFx16f, and spine leaves balanced to the
       slices' mean register arrival.
     - ``make clock-figures``; the top's sign-off checks clocks and drc.
       Closure pass: tap spread 18.4 ps, port skew and clock pin slew met,
       slice registers at 453.8 to 541.6 ps; insertion 641.2 ps and skew
       204.8 ps stay over, set by the spine's registers behind the memory
       unit's row gates (open); no DRC marker of the H-tree's rule in the
       230 of 1,147 windows that the deck ran (closed). After the top's ECO:
       insertion 640.3 ps, skew 201.1 ps, tap spread 18.3 ps (open); its
       route left one M7 spacing marker between the spine net of the H-tree
       and its trunk. The wire edit of the clean-up stage removed the marker
       (sign-off routing passed, closed). With the latest memory row's tree
       and the H-tree leaf ahead of it in SLVT: insertion 590.6 ps (closed),
       skew 151.4 ps at SS (open: the row's gated words at 561.8 to
       590.6 ps, the spine's other registers at 439.2 to 566.1 ps, and at
       FF the spine ahead of the slices, ``make clock-leaves``), tap spread
       18.3 ps
   * - C5
     - With C3 fixed, no mode would time scan_en. Shift held it high and
       func low, so nothing would bound the scan enable tree to the SE pins
       of the 38,910 scan flops, on which the tester's scan enable rule and
       the testbench's check rest. In top layout 1 that net reached the APB
       read data about 0.6 ns after the port.
     - medium
     - Shift holds only test_mode at both levels and times scan_en as data.
       At the top it has 1.6665 ns to every SE pin of both clock domains,
       and the testbench's scan enable check holds the tester to that at
       both clocks.
     - shift sign-off at both levels; ``make sim-scan-protocol``. Closure
       pass: both levels time scan_en in shift, the top meets it, the slice
       missed hold from scan_en by 66.3 ps at FF; the slice of the fifth ECO
       round meets it at every corner (closed in slice sign-off); the
       protocol run and its failing self-test pass
   * - C6
     - ``scan_out`` stayed timed in func. It leaves the last flop of a chain
       through its clock-to-output, which no scan_en setting removes. The
       slice's 0.576 ns, about 0.21 ns of spine wire and 40 ps of clock terms
       met 0.521 ns left by the top's 0.5555 ns output delay, about -0.31 ns
       by the budgets and -33.2 ps measured.
     - medium
     - ``scan_out[31:0]`` and ``scan_in[31:0]`` pass an AND with test_mode
       at the top, so they are constant in func. The scan shift and the
       floorplan check follow chains through these gates.
     - the top's sign-off in func; ``make flat-timing``; ``make scan-shift``;
       the floorplan check. Closure pass: no func miss at ``scan_out``, the
       floorplan check and ``make scan-shift`` follow all 32 gated chains
       (36 of 36 chains shift); the top's electrical
       check finds no buffer between the gates and the 32 ports (open).
       The top's ECO stage puts a buffer at each of the 32 ports, and its
       sign-off finds every port buffered (closed; record Top ECO and
       supply patch)
   * - C7
     - The shared fill bus runs about 330 um from the memory unit to the
       north row and missed setup at SS by -161.3 ps to ``u_slice_w0`` and
       -143.2 ps to ``u_slice_e0``, flat.
     - high
     - A register for each row of slices beside the row, since fill latency
       is outside the hit budget (specification, Fill path). About 300 um at
       the measured 1.1 to 1.5 ps/um, with 0.16 ns of clock-to-output, setup
       and margins, fits the cycle.
     - ``make flat-timing``; ``make sim``. Closure pass: no fill path misses
       flat at SS, and ``make sim`` passes but for ``workload_recent``
       (closed)
   * - C8
     - The top's grid missed the rows of the bands along the north and south
       die edges, which only M1 rails fed from the spine strip. They dropped
       10.3% on VDD and 9.2% on VSS against the top's 2.0% share, while the
       strip dropped 0.6%.
     - high
     - M5 straps over the bands outside the token buses' path, a pair of M6
       straps along each band fed from the strip's M5 straps, and M5-to-M8
       stacks of six rows of cuts to keep the M6 pads within 0.64 um
       (specification, Power grid and IR drop).
     - the top's ir check; the top's drc check for the stacks. Closure
       pass: no M6.W.2 marker at the stacks in the 230 windows that the deck
       ran; 4.54% on VDD and 3.72% on VSS, still over the 2.0% share
       (open). Supply feeds to the slices' pin centres, the band straps and
       the token spans' rails (specification, Power grid and IR drop), with
       a clean-up of the rails' clearance, took the top's ECO of release 1.1
       to 1.73% on VDD and 1.56% on VSS in its sign-off, with DRC and LVS
       passing (closed; records Top IR trials and Top ECO and supply patch).
       Release 1.2 builds the feeds into the floorplan's grid, where trial N
       read 0.78% and 0.76% on the routed top of release 1.1 (record Top IR
       trials)
   * - C9
     - Slice routing and outline details. Two M4 markers at the clock-side
       pin edge of way 3 (net2682), two pins over the slew limit, and pin
       channels of 10.010 um against the 10 um limit, from rounding each
       macro's x up to the site grid.
     - medium
     - Fix the pin access at its cause. The macro script now rounds each pin
       channel down to the site grid, so the slice's next floorplan keeps
       within 10 um.
     - the slice's routing, drc and slew checks; the floorplan check.
       Closure pass: channels 9.956 um, 0 router and 0 DRC markers (closed);
       six pins over the slew limit at SS (open)

Findings of the mutant proofs
=============================

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - A slice starts its flush walk on any ``flush_start`` pulse, busy or
       not, although the specification says it ignores the pulse unless
       ``idle`` is 1. With a miss outstanding, the walk writes a zero tag word
       over the set whose fill is pending, and a later probe of that set is
       kept in order only by the wait on older entries. Slice mutants 103 and
       16, which weaken that wait, then raise a second notice for a bucket
       whose fill is already on its way.
     - low
     - Fixed in release 1.2. ``fpi_slice_walk`` starts the walk only on a
       pulse with ``idle`` at 1. The spine already sent ``flush_start`` only
       to an idle, drained block, so the block's ports never showed the case.
       Mutants 103 and 16 then differ only if requests reach a slice during
       its walk, which the spine never sends, and their equivalence is not
       proved.
     - ``fpi_slice_token_tb`` (a pulse while busy is ignored); 103 and 16
       open (record Mutant proofs of the slice)

Findings of the rebuild
=======================

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - Lane 0's insert to a locked bucket of slice 0 waits for a hold buffer
       entry while the fills are held back, and lane 1's probe of a cached
       bucket of slice 0 arrives beside it. The probe was not answered for
       as long as the fills were held (over 2,000 cycles), because the
       younger head of a slice that both heads targeted entered its queue
       only together with the older head. The same held with the lanes
       swapped.
     - medium
     - Fixed. The lock and hold buffer checks of each lane head come from
       registers, formed one cycle ahead for the word that will be the head
       (specification, Lane checks), so the older head's decision is known
       early enough to steer the queues' data. When the older head writes no
       queue, whatever the reason, the younger head is placed and counted as
       if the older head were for another slice, from the first cycle of the
       older head's stall.
     - ``directed_hold`` (both lanes, the probe answered within 9 cycles)

Review of the clock plan
========================

The clock plan of release 1.2 (specification, Clock tree and Clock terms) was
worked through before its layout runs, corner by corner, gate by gate and tap
by tap, on tree trial D (the placed top of release 1.1 after the H-tree, the
tree builder and the group balance on placement estimates) and on the slice
of release 1.1 (its ECO 5 layout with the sign-off extraction). Arrivals are
late, with the 5% derate, as ``make clock-figures`` reads them, unless a row
says otherwise. Tree trial E, the balance on the global route guides, did not
exist at the time, so nothing here compares estimates against guides, and
the routed tap spread was not recomputed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - The spine offset is not 15 ps at either corner. The target adds the
       slice's midpoint insertion from its slow view (225.5 ps, halfway
       between early and late) to a late tap arrival, and the view was
       written with an ideal slew at ``clk``, while the slice's clock pin
       sees 108 ps at SS and 85 ps at FF in trial D. Timed late with those
       slews, the slice's mean register arrival is 252.9 ps at SS and
       179.5 ps at FF, against 225.5 and 162.6 ps in the views. With the
       slice pins at 259.2 ps (SS) and 181.0 ps (FF), the slices' mean is
       512.1 and 360.5 ps, and the spine's mean of 503.2 and 330.0 ps lies
       8.9 ps ahead at SS and 30.5 ps ahead at FF, where the plan has 15 ps
       after and 15 ps ahead. The FF figure is twice the 15 ps of the clock
       terms, on the spine-to-slice hold paths.
     - high
     - Fixed in the plan and the flow. The slice's views now record its
       mean late register arrival at the row node's slew (110 ps at SS,
       85 ps at FF), and the offset was derived again from both corners: it
       stays 15 ps (specification, Target and corner scaling).
     - review run on tree trial D, SS and FF; review run on the slice of
       release 1.1 at 0 ps and at the top's pin slew; then ``make
       clock-figures``
   * - K2
     - The balance on the guides runs after the last hold repair. At the
       global route stage the flow repairs setup and hold first, then
       recovers power and writes the guides, and only then sources
       ``POST_GLOBAL_ROUTE_TCL``, where every pad that is added or removed
       and every raised anchor moves a whole group by 10 to 30 ps. Detailed
       routing repairs nothing, so a neighbour path whose capture group
       moves later is left short of hold at FF until sign-off. The slice
       runs the same hook, and there the macros' clock buffers hang on the
       tree builder's delay buffer nets, which the balance may remove, so
       the macros' 60 ps advance is not measured again either.
     - high
     - Fixed in the flow. The global route stage of both levels runs with
       ``SKIP_INCREMENTAL_REPAIR``, and its hook balances first and then
       repairs the design and the timing. The slice's macro clocks are not
       placed again; the ECO's hold repair covers their advance.
     - sign-off (hold, both levels); not covered by ``make tree-judge``,
       which reads the tree stage
   * - K3
     - Moving the gates to their sinks breaks the enables' setup at SS. In
       trial D the gate's clock pin lies 82 to 150 ps ahead of its
       registers, and nine enables fail: ``u_ingress0.u_main_gate`` at
       -76.8 ps, ``u_ingress0.u_skid_gate`` at -60.9 ps,
       ``u_ingress1.u_main_gate`` at -59.2 ps and six distribution queue
       entries down to -0.0 ps. On the placed top with ideal clocks the same
       enables had +68.2 to +145.7 ps. The memory unit's row gates keep 127
       to 450 ps and the fill gates 122 to 778 ps.
     - high
     - Fixed in the plan and the flow. Only the memory unit's and the fill
       rows' 13 gates move to their sinks, whose enables keep more than
       120 ps. The other gates stay where placement put them.
     - review run on tree trial D, SS; then the tree stage's timing report
   * - K4
     - Groups behind the tree builder's delay buffers cannot be brought
       back. ``remove_pad`` takes out a delay buffer only when it drives the
       anchor alone, and in the pad rounds a late group cannot be raised,
       so four distribution queue entries (``g_queue[2]`` entries 0 to 2
       and ``g_queue[6]`` entry 2, each behind four delay buffers) stay
       17.2 to 19.6 ps late at 516.9 to 519.3 ps, with 92 to 95 ps of slew
       at the gate's clock pin. They set the spine's top at 521.6 ps. A
       raise in the first four rounds also moves load onto the net above
       and can make a group there late that no later round may raise.
     - medium
     - Fixed in the flow. A late group with no removable pad is raised in
       the pad rounds too, and every round measures again. Nested gates do
       not occur (no gate of trial D is behind another), and no gate or
       register hangs on a tap net.
     - review run on tree trial D, SS; ``make tree-judge``
   * - K5
     - The spine's corner ratio holds but is not uniform. Below the tap it
       is 0.653 on average (0.621 to 0.691 per register), which agrees with
       the plan's 0.66, and the slice's tree scales 162.6 / 225.5 = 0.721 in
       its views. The gates are ``ICGx1_ASAP7_75t_L``, not the slices' SLVT
       cells as the plan states, and their clock-to-output scales 0.535
       (29.0 ps at SS, 15.5 ps at FF). The H-tree nodes scale 0.666 up to
       the row nodes.
     - low
     - Fixed in the plan, which now names the LVT gates and their ratio.
       The 0.07 difference in ratio is inside K1.
     - review run on tree trial D, SS and FF
   * - K6
     - The skew across both levels, recomputed with the release 1.1 slice
       at the new tap, is 63.7 ps at SS and 87.7 ps at FF. The slices' own
       registers lie at 486.1 to 549.8 ps (SS) and 340.8 to 405.2 ps (FF),
       not at 455.3 to 540.6 and 317.9 to 401.6 ps as the plan quotes from
       the top of release 1.1, whose taps differ. The spine's groups span
       487.8 to 521.6 ps (SS) and 317.5 to 344.8 ps (FF). At FF the skew is
       set by the spine's earliest group against the slices' latest
       register, so K1 costs margin there, 12.3 ps remaining. Insertion is
       549.8 ps at SS against 595 ps.
     - medium
     - The figures meet the limits on these views. Judged again on the
       rebuild with K1 fixed (``make tree-judge`` on the top's tree stage
       and the routed slice): 64.9 ps at SS and 54.8 ps at FF, insertion
       556.4 ps (record Release 1.2 rebuild). Open until the routed top is
       measured.
     - review run on tree trial D and on the slice of release 1.1, SS and
       FF; ``make clock-figures``
   * - K7
     - OCV on the unshared tree, recomputed for w1 to w2 (shared only to the
       die centre, nominal figures): at SS the latest slice registers give
       2 x 390 ps and 39.0 ps, the mean ones 35.5 ps, so the plan's 38 ps
       holds within 1 ps. At FF the same latest pair gives 2 x 292 ps and
       29.2 ps, against the plan's 26 ps, which is the mean pair's 25.0 ps.
       The north end of the spine to a south-row slice gives 38.0 ps at SS.
     - medium
     - Fixed in the clock terms: OCV 39 ps at SS and 29 ps at FF, from the
       latest pair. With K1 fixed the offset is 15 ps at both corners, so
       the sums are 74 ps at SS and 64 ps at FF.
     - review run on tree trial D and on the slice of release 1.1, SS and
       FF
   * - K8
     - Tap spread on estimates is 0.3 ps at SS and FF (slice pins 259.00
       and 259.31 ps at SS), because both columns see the same estimated
       wire. Release 1.1 routed 18.3 ps against the limit of 20 ps, and the
       pins' slew of 108 ps at SS makes the slice's first stage sensitive
       to any difference in the routed row branches (9.3 ps of the slice's
       mean comes from that slew alone). The spine's quarters spread 8.1 ps
       (tap 3) to 28.7 ps (tap 2) in group means.
     - medium
     - Fixed. The routed top of the build with the H-tree on M6 and M7
       has every row on M6 both ways and reads 6.5 ps of tap spread at SS
       (record Routed top with the H-tree on M6 and M7). The plan must not
       count on the estimate. On the rebuild's global route the east
       branches arrive 18 ps after the west ones in every row (18.1 ps of
       spread at SS, record Release 1.2 rebuild), as on the routed top of
       release 1.1. On the rebuild's routed top the spread is 24.1 ps at SS.
       The routes decide it: each row's east branch runs 15 to 23 um on M2,
       the west branch on M4 and M6 (the row nodes stand within 0.1 um of
       the middle). The router takes the row nets for leaf nets, since the
       slices' clock pins count as register clock pins, and the nets above
       them for clock nets on M4 to M7. The top's global route now routes
       the eight H-tree nets again on M6 and M7 alone (record Steering mend
       and the H-tree on M6 and M7), and its guides give each row 30.2 um of
       M6 west and 30.8 um east.
     - ``make clock-figures`` on the routed top; the row nets' wires in its
       DEF
   * - K9
     - The clock pins meet the Liberty limits in trial D: at most 95.3 ps at
       a gate's clock pin and 54.8 ps at a register at SS, against 320 ps.
       One data pin fails, the scan enable of
       ``u_memory_unit.g_column[1].g_row[0].u_row.u_gate.u_icg`` at
       323.8 ps, because the moved gate lies far from the scan enable's
       buffers.
     - low
     - Repair of the design after the tree must cover it. Slews were not
       read on guides or on the routed top.
     - review run on tree trial D, SS; sign-off (slew)
