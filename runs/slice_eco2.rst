Slice ECO, second round
=======================

Release 1.0 signs off the slice of the closure pass after one ECO round (variant ``eco``), and
sign-off finds setup -16.4 ps at SS, hold -28.6 ps at FF on 211 endpoints and -9.4 ps at TT, hold
-66.3 ps in shift from scan_en, and 6 slew pins (record Release 1.0). This record covers a second
round (variant ``eco2``, ``make slice-eco2``) that reads sign-off's own extraction and repairs what
sign-off reports. Four tries ran; none gave a routed slice that could be signed off, so the views,
the top and sign-off still read the first round's result. Figures are the ECO's own reading (lines
``ECO ...`` of its log) unless a line names sign-off.

Diagnosis
~~~~~~~~~

- The first round reads the flow's one extraction (``6_final.spef``) at all three corners, and its
  new global route then moves every wire. Its own final reading was setup -11.4 ps at SS and hold
  -1.7 ps at FF; sign-off read -16.4 ps and -28.6 ps on the result.
- Read with sign-off's extraction of that result at each corner (``signoff run --only parasitics``,
  41 s), the ECO's start equals sign-off: setup -16.4 ps at SS, hold +3.4 ps at SS, -9.4 ps at TT and
  -28.2 ps at FF (sign-off -28.6 ps), 6 slew pins.
- The SDC's port budgets count from the register nearest the mean clock arrival, which
  ``at_mean_arrival`` picks when the SDC is read. The first round reads the SDC before the
  parasitics. On the base route the two orders picked different registers
  (``u_miss.mreq_data[143]`` before, ``u_tracker.g_payload[7].fp_stored[34]`` after) and moved the
  worst setup slack by 1.0 ps at TT and 1.5 ps at FF. A trial of the same script on the release's
  top, with the SDC read first, read setup -88.4 ps at SS against sign-off's -118.7 ps and hold
  -31.1 ps at FF against -17.4 ps. With the SDC read after sign-off's extraction, ``make top-eco``
  read -118.3 ps and -17.3 ps, sign-off's figures (below).
- In shift, scan_en's tree reaches the nearest SE pins sooner than the clock reaches their
  registers, against the slice inputs' minimum input delay of -10 ps (sign-off -66.3 ps at FF). The
  first round holds scan_en low, as func does, and so never times these paths.

Changes
~~~~~~~

- ``flow/slice/eco.tcl``, each step off unless its stage sets it, so that the first round is the
  release's: ``ECO_SPEF_DIR`` reads sign-off's extraction at each corner and then the SDC;
  ``ECO_HOLD_MARGIN`` sets the hold margin (6 ps by default); ``ECO_HOLD_SETUP_CHECK`` steps a delay
  cell down in size, and takes it out, while its endpoint's setup slack is under the setup margin;
  ``ECO_SHIFT_HOLD`` frees scan_en and puts delay cells between its port and the port's buffer until
  its worst hold slack at FF and TT is over the margin (test_mode stays low, since OpenSTA passes no
  edge through a clock gate whose test enable is held at 1); ``ECO_BUFFER_OUTPUTS`` buffers each
  output port that a logic cell drives (for the top). Routed in place, cells within 2 um in the same
  row and the rows above and below a changed cell route again; should the router still stop on a
  pin without access (DRT-1231), every signal net routes again from a new global route.
- ``mk/flow.mk``: ``slice-eco-parasitics`` runs ``signoff run signoff/fpi_slice.toml --only
  parasitics -D slice_layout=eco``, and ``slice-eco2`` runs the second round on its output with
  ``ECO_HOLD_MARGIN=8 ECO_HOLD_SETUP_CHECK=1 ECO_SHIFT_HOLD=1``. Both sign-off configurations name
  the slice's layout through ``[vars] slice_layout``, which stays ``eco``.
- ``mk/flow_top.mk``: ``top-eco-parasitics`` and ``top-eco`` do the same for the top, with
  ``ECO_BUFFER_OUTPUTS=1`` for the 32 scan outputs behind the test_mode gates. Not yet run to the
  end; sign-off reads the base top.

Tries
~~~~~

.. list-table::
   :header-rows: 1

   * - try
     - base
     - what happened
     - result
   * - a
     - the first round run again with the SDC after the parasitics
     - Stopped twice in the repair. Holding test_mode high left no timed path from scan_en; one
       delay cell after the port's buffer drove the whole scan enable tree (19 slew violations)
     - led to the scan_en step as described above
   * - b
     - the same
     - Sign-off's extraction of that first round read setup -54.9 ps at SS, hold -18.4 ps at FF and 71
       slew pins, against -16.4 ps, -28.6 ps and 6 on the release's. The round read setup +11.1 ps,
       hold 0.0 ps at FF and no slew pin after 89 delay cells, 15 wire buffers and 2 scan_en cells.
       The router stopped on DRT-1231 at an SE pin in its 4th iteration (348 markers), and routing every net
       again along the kept guides ended with 334 markers after 64 iterations
     - dropped; the first round keeps the release's order, and the fallback takes a new global route
   * - c
     - the release's first round
     - Sizing took setup from -16.4 to +12.7 ps; 204 delay cells then took it to -79.7 ps at SS, and
       hold at FF to -16.2 ps, with 43 slew violations: a delay cell on a long wire costs more than
       the four times its fast delay that the guard assumed
     - stopped before routing; the setup check on each delay cell followed
   * - d
     - the release's first round
     - Sizing took setup to +12.7 ps; 203 delay cells went in and 1 came out again for setup; 2
       scan_en cells took its hold from -65.8 to +15.2 ps. Final reading: setup +14.2 ps at SS, hold
       -16.2 ps at FF on endpoints that the guard left, 43 slew violations; 210 cells added, 26
       resized, 245 moved, 3,174 nets to route again. The router stopped on DRT-1231 at
       ``u_fill.install_data[159]`` SE in its 2nd iteration (3,152 markers). The new global route had
       no overflow after 28 extra iterations, but the detailed route stayed at 3,154 markers from its
       10th to its 64th iteration, 15 of them M1 spacing, which no route makes
     - stopped at the end of the route; the moved cells, not the wires, come next

Top ECO
~~~~~~~

``make top-eco`` ran once on the release's top (12 threads), and was stopped before routing:

.. code-block:: text

   ECO start slow: setup -118.3 ps, hold 14.8 ps
   ECO start typical: setup 24.3 ps, hold 13.5 ps
   ECO start fast: setup 103.4 ps, hold -17.3 ps
   ECO start: 5 slew and 0 capacitance violations
   ECO sized slow: setup -118.2 ps, hold 14.8 ps
   ECO long wires: 3 buffers
   ECO output ports: 35 buffers
   ECO hold: 63 delay cells, 0 taken out again for setup
   ECO final slow: setup -502.3 ps, hold 14.8 ps
   ECO final typical: setup -154.8 ps, hold 13.5 ps
   ECO final fast: setup 28.5 ps, hold 0.2 ps
   ECO final: 69 slew and 16 capacitance violations

Its start equals sign-off, so the order of SDC and parasitics was the cause of the first trial's
30 ps. Sizing gained nothing on the response path, and the 63 delay cells met hold at the token
ports. The output step buffered 35 ports where 32 scan outputs lack a buffer, and after it setup at
SS fell to -502.3 ps with 16 capacitance violations; which paths and ports did so was not read
before the run was stopped. A buffer placed at its driver, far from its port, that drives the whole
port wire is the likely cause, and is not shown.

What is next
~~~~~~~~~~~~

- Read the top ECO's worst setup path after the output step, and buffer only the scan outputs
  behind the test_mode gates, at the port.

- Find what the 245 moved cells of try d did at M1 (spacing markers on a layer that no route
  uses), and keep the legaliser from moving unchanged cells next to the macros.
- Route the second round without moving the wires that it repaired against: find why the SE pins
  lose their access points (both stops were on SE pins), and give the router those pins' nets too.
- Keep delay cells off long wires and macro pins, where their slew breaks the limit, by placing them
  at the driver's end or using buffers of known strength ahead of them.
- Once a round routes clean, run the slice's sign-off on it (``-D slice_layout=eco2``), and move the
  views, the top and ``[vars] slice_layout`` to it.
