Design review
=============

The plan was reviewed against the requirements before design work started,
and again later by reading the plan for hazards that the first round missed.
Each row below is a case that the reviewers worked through step by step and
showed to fail on the plan as it then stood, with the fix now in the
specification and the test or run that covers it. Bench runs are named by
their plusargs (``test=...``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At the planned core of 216.9 by 180.75 um, a north row of three bank
       pairs, the vector-store pair and the keep-out needs 217.8 um, and the
       output buffers stacked under the keep-out overlap the vector store by
       8.3 by 59 um.
     - serious
     - The north row holds only the window banks. The vector store is a
       facing pair on the east edge under the keep-out, the output buffers a
       facing pair in the southeast corner with the cost matrix beside them,
       and the ``res_*`` pins sit in the east gap.
     - floorplan check script (overlap, keep-out, macros in the core,
       orientations, pin sides) and the placed layout picture
   * - R2
     - A full bank leaves no room for the eight new rows of a row change
       (56 words a bank, 140 beats), and the fill loads 512 beats. At 670 ps
       a sixtieth of a second holds 24,875,622 cycles, fewer than
       129,600 x 192.
     - serious
     - ROW and FILL records are written when the reads they would disturb
       have ended, and the steady-state block is 184 cycles. The 8K frame
       then takes about 23.9 million cycles.
     - ``test=workload`` prints the three figures; the limits hold
       ``cycles_per_block`` to 192 and the 8K frame to 24,875,622 cycles
   * - R3
     - With ``res_tready`` captured in a register, the master sees each
       handshake a cycle late and repeats or drops a beat. With the AHB
       address phase registered before use, ``hreadyout`` cannot tell an
       IDLE from a read in the first data-phase cycle.
     - serious
     - ``res_tready`` drives the output register's load enable, the
       address-phase inputs feed the next ``hreadyout``, ``hresp`` and read
       data, and the window stream has a two-beat skid buffer. Every output
       still comes from a register.
     - ``test=stalls`` (random ``win_tvalid`` gaps and ``res_tready``, stream
       protocol assertions) and the AHB checks in every run
   * - R4
     - With a synchronous reset, ``win_tready`` stays high until the edge
       after ``rst_n`` falls and a beat is accepted and lost. A NONSEQ in the
       first cycle after ``hresetn`` rises is answered OKAY and lost.
     - serious
     - ``win_tready`` and ``res_tvalid`` are gated by the asynchronously
       asserted reset. The AHB address phase is captured from the first edge
       after the release and served after wait states.
     - ``test=core_reset`` (``rst_n`` at several points of a cycle with a
       beat in flight) and ``test=bus_reset`` (a write and a read in the
       first cycle after the release)
   * - R5
     - A one-flop toggle request reloads or not after a core reset depending
       on how many updates came before, a bus reset alone can look like a
       request, and a shadow write during the core's copy gives a mixed set.
     - serious
     - A four-phase level handshake, each side seeing the other's reset
       state, a new transfer when the core leaves reset, and wait states for
       shadow writes while a transfer is in flight.
     - ``test=config`` (each reset after an odd and an even number of
       updates, a shadow write in each cycle of a transfer) and
       ``test=both_resets``
   * - R6
     - P-cost at distance 1 is never above the intra sum, so a scene cut
       defined on it never fires for a ratio of 1 or more. A cut with intra
       2,000 and forward 9,000 in every block was missed.
     - serious
     - A separate plain forward-1 sum, compared exactly with the intra sum
       times an 8.8 ratio that can be set below and above 1.0.
     - ``test=scenecut``, with frames on both sides of the threshold
   * - R7
     - Run after every frame and committing a whole path, the search saw 16,
       13, 10, 7, 4 and then 1 frames and chose only P frames from frame 20
       on. The cost matrix held power-up contents for the first runs.
     - serious
     - Slot valid bits cleared by reset, a search only when sixteen frames
       are uncommitted, one mini-GOP committed a time, and a flush at the
       end of a stream.
     - ``test=static`` (64 frames of a static scene with noise decide I,
       then BBBP throughout, then a flush)
   * - R8
     - Six banks at 8 mW over about 145 by 84 um are 3.9 W/mm2; scaled from
       a kit measurement, point feeds at a 50 um bump pitch would drop about
       6.6%.
     - minor until measured
     - The specification states the bump grid and pad size, the drop check
       feeds only the pads, and the M8 and M9 straps are sized over the bank
       row first.
     - an early static drop run once the grid exists, recorded in runs/
   * - R9
     - Some chain must pass between ``hclk`` and ``clk`` flip-flops, and with
       the clocks asynchronous in every mode that step is never timed.
     - minor
     - In ``shift`` both clocks come from one tester waveform and are timed
       together; clock groups only in ``func``.
     - sign-off timing in ``shift`` and the scan shift simulation
   * - R10
     - At a row change the block above is the block just finished, whose
       vectors are written only after its slowest search; the next block's
       first step would wait for that write and a read of the same bank.
     - minor
     - The finished block's vectors are forwarded to the predictor at a row
       change.
     - ``test=sizes`` (widths 4 and 1024, compared bit-exactly) and the
       assertion in each SRAM wrapper that a macro never gets two requests
       in one cycle

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A shadow write after a commit waited until the next frame start. If
       software wrote lambda again before starting the DMA, the bus hung for
       good; a context read during a frame held the bus for up to 16.7 ms.
     - serious
     - The core copies the set into a pending register and acknowledges at
       once, so a transfer takes at most 14 ``hclk`` cycles. A context
       access outside the idle window ends with ERROR.
     - ``test=config`` (wait states bounded on every access, context access
       during a frame gets ERROR)
   * - S2
     - With a flush before every stream switch, two alternating streams
       decide every frame alone and never get a B frame.
     - serious
     - Flush only at a stream's end. A switch saves and restores the
       uncommitted slots, their frame words, the valid bits, the head and
       the frame number.
     - ``test=streams`` (interleaved streams decide as they do alone)
   * - S3
     - The first frame of a stream, with itself or black as references, has
       a forward sum of 0, is never a scene cut, and becomes a P or B frame
       with nothing to predict from.
     - serious
     - The FRAME record marks the first frame of a stream, which is always
       an I anchor and ends a mini-GOP of length 1.
     - ``test=scenecut`` and ``test=static``
   * - S4
     - Flickering frames gave two paths of equal cost and equal B count
       (P,BP and BP,P), which a forward and a backward recursion resolve
       differently.
     - serious
     - A complete order: cost, then B frames over the whole path, then the
       shorter mini-GOP at the first difference, found by a backward
       recursion.
     - ``test=viterbi`` (the tie case loaded through context access) and
       the model's self-test
   * - S5
     - A bus reset at the moment the core captures the set gives a mix of
       old and reset bits, for example in the frame width, and the core runs
       a frame of the wrong size.
     - serious
     - The core holds the copy for four cycles and keeps it only if the
       request stays high and the bus side's synchronised reset state stays
       inactive.
     - ``test=bus_reset`` (``hresetn`` at each cycle of a transfer)
   * - S6
     - With ``hresetn`` released asynchronously, one address-phase flip-flop
       can see the release and another not, and a write is completed with
       the wrong data or the bus hangs.
     - serious
     - The SoC releases ``hresetn`` synchronously to ``hclk``, and the release
       is timed as an ``hclk`` input to every address-phase flip-flop.
     - sign-off timing of ``hresetn`` in ``func`` and ``test=bus_reset``

Review of release 1.1
---------------------

The signed-off layout of release 1.1 (commit ``972f655``) was read for
faults in its flow and hand-off. Each row was traced to its cause and fixed
in release 1.2. The figures of the failing cases come from runs on the
release 1.1 layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1.1-a
     - The ECO stage timed from port budgets read before its parasitics.
       Its first pass read them again, every input moved 7.95 ps earlier at
       SS, and the take-back rule then undid the step up of the scan input
       buffer of ``scan_in[3]``, which gave that chain head
       (``g_lane[1]`` ``lower_first[12]/SI``) 6.8 ps of hold. The end fell
       to -9.87 ps and the repair branch needed 3 cells.
     - moderate
     - The ECO reads the constraints again on the extracted wires before it
       starts. For hold it takes back only swapped registers on the clock
       nets of the path's registers, since a step up of a logic cell only
       adds hold. It prints the worst hold at SS and FF after every round.
     - the ECO log of every layout run (hold never falls below its floor
       after a pass)
   * - R-1.1-b
     - Global routing read -4.74 ps of hold at ``func_slow`` after its
       repair found no end under 4 ps. The scan enable repair ran after hold
       repair and read the constraints again on the wire estimates, which
       chose another reference register 9.5 ps earlier at SS and moved the
       input budgets with it. The stage report showed only the first scene.
     - moderate
     - The stage reads the constraints after the global route estimates,
       repairs setup, then the scan enable tree, then hold last, and
       reports the worst hold of every scene.
     - the ``worst hold`` lines of ``8_groute.rpt``
   * - R-1.1-c
     - Hold at FF fell from +8.5 to +2.7 ps at sign-off. The block timed
       flat in a test top (``make flat-top``) read every end within one
       clock as alone, to 0.01 ps, but the chain steps between ``hclk`` and
       ``clk`` in ``shift`` lost a tenth of the top's unshared insertion to
       the derates: -2.80 ps flat against +4.63 ps alone with a 75 ps top
       tree.
     - serious
     - Hold is repaired to 7 ps on the extracted layout in the ECO stage
       and to 8 ps at global routing. The ``shift`` constraints add 10 ps of
       hold uncertainty between the two clocks, which covers 90 ps of
       unshared insertion, and the integration notes give that bound.
     - sign-off slack, ``make flat-top`` and ``make flat-top-catches``
       (``runs/flat_top.rst``)
   * - R-1.1-d
     - The timing models carried the derates on their checks but not on
       the clock-to-output arcs and clock tree delays, and the reference
       arrivals were measured on an ideal clock edge. A top that read the
       release 1.1 models without a derate saw the outputs up to 28.3 ps
       optimistic at SS.
     - serious
     - The views scale those tables by 1.05 late and 0.95 early, measure the
       reference registers with the port driver on the clock pin, and the
       top leaves the block out of its own derates.
     - ``make views-read`` (every model within 2 ps of the netlist timed
       alone, never more than 0.5 ps better) and ``make views-read-catches``
       (a model written without the derates is rejected)
   * - R-1.1-e
     - Nothing checked the pins against a top's routing tracks, and nothing
       told a top where the block's origin must lie. All 532 signal pins of
       release 1.1 were on the kit's tracks from the block's origin, but
       ``clk`` was asked for 0.012 um off its M5 track and only the pin
       placer's snap put it on.
     - minor
     - The floorplan places ``clk`` on its track itself. The integration
       notes give the track grid and the origin grid that keeps every pin
       on it.
     - ``make check-pins`` and ``make check-pins-catches``

Review of releases 1.2 and 1.3
------------------------------

The layout of release 1.3 (commit ``e341460``), rebuilt from a fresh clone,
and the way its function was kept, were read for faults before the block was
rebuilt and the four-lane level ``lka4`` was derived from it. The figures of
the failing cases come from runs on that layout. Rows marked open are not
fixed in the sources yet, or not yet covered.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1.3-a
     - ``rtl/`` and ``tb/`` held the function of release 1.2, and release
       1.3's function existed only as a patch applied at build time. A
       derivative built from it would have stacked patches.
     - moderate
     - The change is folded into ``rtl/`` and ``tb/``, which now hold the
       function of release 1.3 and are the source of both levels. Release
       1.2's base and release 1.3's revision build from their release
       commits. The metal-only stage stays and asks for a change file in
       ``eco/``.
     - the rebuild of ``e341460`` (base and revision DEFs equal to the
       release run's by SHA-256, ``runs/metal_eco_spacing.rst``); the
       sign-off bench on both levels
   * - R-1.3-b
     - The RTL's assertions were enabled by ``rst_n`` alone, so under the
       simulator ``test=both_resets,seed=3`` drove the block from a random
       state before the first reset and 140 assertions failed between 1.7
       and 10.4 ns (a listed miss).
     - minor
     - Each module with assertions keeps a flag that is set on the first
       clock edge under reset, and every assertion also needs it. The
       synthesized netlist of ``lka`` is byte-identical before and after
       (``cmp``), and the listed miss is gone.
     - ``make bench-sim`` (12 of 12 runs on each level, fails if a listed
       miss passes)
   * - R-1.3-c
     - Nothing checked the metal-only change's new wires against the double
       spacing of the clock nets (rule ``CTS_NDR_0`` on 127 clock nets),
       which the router of the change could not see.
     - moderate
     - ``make metal-eco-check`` measures every new shape of a changed net
       against every shape of a net with a non-default rule on its layer.
       On release 1.3 rebuilt from ``e341460`` it finds no shape within the
       rule (nearest 0.120 um on M4, rule 0.048 um). The router is unchanged.
     - ``make metal-eco-check-catches`` (a wire 0.024 um from a clock net is
       named); ``runs/metal_eco_spacing.rst``
   * - R-1.3-d
     - The release commits of 1.2 and 1.3 fail their own ``make ci`` at
       ``clock-skew-catches``, whose bad case took a spare flip-flop with a
       tied clock.
     - moderate
     - A commit is named a release only after ``.ci/run`` has passed on it
       with an empty ``HOME`` in a fresh clone. The step is in the release
       procedure and applies from release 1.4.
     - ``doc/release.rst``, Making a release
   * - R-1.3-e
     - Hold at FF is +4.8 ps at window bank 0's ``wd_in[69]``, under the aim
       of +6 ps, and sign-off reads that end 2.5 ps below the flow's own
       extraction. Its clock is the long wire of R-1.3-f.
     - minor
     - The technology LEF gives no via resistance, so the flow's
       extraction guessed its own and read about 30% more resistance on
       signal nets than sign-off's. The flow now gives V1 to V8 the
       platform's via resistance before every routed extraction, and the two
       agree within 2%. With the SRAM clock chains of R-1.3-f, the whole
       sign-off runs read hold at FF of +8.6 ps on ``lka`` (flow: +8.5 ps)
       and +8.3 ps on ``lka4`` (flow: +8.3 ps), above the aim of +6 ps.
       The flow's extraction still reads about 15% more capacitance on
       signal nets than sign-off's.
     - the whole ``signoff run`` of each level (``runs/signoff_8.rst``,
       ``runs/signoff_lka4_2.rst``), both SIGNOFF PASS
   * - R-1.3-f
     - The six window banks' SRAM clock pins see 137 to 342 ps of slew at SS
       (124 to 324 ps at FF); bank 0's 342 ps is above the SRAM library's
       227 ps limit and outside its tables. Each SRAM clock hangs on a branch
       driver through one BUFx8 that drives a long wire (bank 0's: 67 fF,
       144 ps of wire delay at FF). No check reads these pins.
     - serious
     - Each SRAM clock hangs on a buffer chain (one buffer at the tapped
       driver, one beside the clock pin, others along an L-shaped path)
       that grows until every pin it drives meets the tree's 42 ps aim at
       SS. On ``lka`` rebuilt in a work clone every SRAM clock pin read
       31.6 to 39.5 ps at SS, and hold buffers on SRAM inputs fell from 70 to
       0. ``make macro-slew`` holds every macro pin's transition at SS and
       FF to its Liberty limit; it read window bank 0's clock pin at 326.8 ps
       on the old layout and passes on both levels rebuilt with the chains
       (worst pin 168.3 ps on ``lka``, 195.5 ps on ``lka4``, data inputs).
       On the signed-off layouts, with sign-off's parasitics, the SRAM clock
       pins read 31.6 to 39.0 ps at SS on ``lka`` and 31.6 to 33.0 ps on
       ``lka4``.
     - ``make macro-slew`` and ``make macro-slew-catches`` (a weak driver on
       an SRAM clock is named), in ``make ci`` for both levels;
       ``runs/clock_tree_3.rst``; the whole ``signoff run`` of each level

Review of release 1.4's first part
----------------------------------

Both levels' whole sign-off runs on the layouts that commit ``9121351``
builds (``runs/signoff_8.rst``, ``runs/signoff_lka4_2.rst``) and the
documents of that commit were read before release 1.4 was made. No row is
open: R-1.4-c stands with a reason and no fix, the others are fixed. The
release run of release 1.4 (``runs/release.rst``, commit ``989adba``) ended
in SIGNOFF PASS on both levels with every own check passing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1.4-a
     - ``lka`` has no early window-ingest branch, so 264 of its 522 hold
       buffers sit behind ``win_tdata``, whose minimum input delay of 0 meets
       the skid registers' full insertion delay. ``lka4`` has the branch.
     - moderate
     - ``lka`` hangs its skid registers on the early branch by ``lka4``'s
       tap rule, and both levels build by one rule. On ``lka`` the branch
       took hold buffers from 522 to 253 (264 behind ``win_tdata`` to 2)
       and placed cells by 372, for 0.2 mW more workload power. Setup from
       the window pins at SS rose from +93.0 to +117.6 ps, because the
       pins' hold buffers left those paths, and every target stayed met.
       ``signoff/lka.toml`` has the offset entry of ``lka4``. The release
       layout has 270 hold buffers, 3 of them behind ``win_tdata``, and
       the release run reads hold +6.2 ps at FF and setup +12.2 ps at SS.
     - ``runs/early_clock_lka.rst``; the release run of each level
   * - R-1.4-b
     - ``lka4``'s mutant survivors 2 and 24 were described as relying on
       inputs that stay stable between load and use, read from the RTL and
       not proved.
     - moderate
     - No stimulus at the ports can tell either mutant from the design, so
       the property that makes each equivalent is an assertion in
       ``rtl/lka_search_control.v`` that runs in every bench run: the lane
       terms hold in phases 1 and 2 of a job (survivor 2), and the next
       block's neighbours equal the vector store's output in every slot
       after slot 0 (survivor 24). Each was seen to fail on a changed
       schedule under both simulators. The synthesized netlists of both
       levels are byte-identical. Survivors 2 and 24 are listed as
       equivalent by those assertions, and 26 (a pair sum's bit 0, always
       even) as before. Mutants: ``lka`` 28 of 30 and 20 of 20, ``lka4`` 27
       of 30 and 20 of 20.
     - ``runs/mutants_lka4.rst``; the bench of every sign-off run
   * - R-1.4-c
     - The flow's routed extraction reads about 15% more capacitance on
       signal nets than sign-off's, so repair adds cells that sign-off does
       not need.
     - minor
     - Not fixed, for a reason. The layout tool's own extractor counts the
       cells' M1 obstructions as ground metal and models capacitance
       differently from sign-off's extractor, with the same rules and
       settings. A narrower context and coupling reach brought the median
       net to 1.05 times sign-off's, but read long nets and the clock tree
       under it: ``lka4`` built with it met setup by 10 ps in the flow and
       missed it by 2.7 ps at sign-off. The flow keeps the tool's defaults,
       whose excess errs on the safe side for setup.
     - ``runs/extraction_1.rst``
   * - R-1.4-d
     - The reason of ``lka4``'s ``[[timing.offset]]`` entry quoted the
       offset on one layout, which the next rebuild changes.
     - minor
     - The reason gives the tap rule and the offset's bounds. ``make
       clock-skew`` sums the branch's registers apart from the skew and
       prints the offset on each layout, and the run records give it.
     - ``make clock-skew`` on both levels; the release run records
   * - R-1.4-e
     - The README had grown to 280 lines with four releases' history, and
       ``doc/integration.rst`` gave release 1.1's figures.
     - minor
     - The README is short, with one picture and one table of targets
       against both levels' figures; the history of releases 1.0 to 1.3 is
       in the release note. The integration notes give both levels'
       figures at release 1.4, each from ``make integration-figures``
       (``scripts/integration_figures.py``) on the release layouts.
     - ``README.md``, ``doc/release.rst``, ``doc/integration.rst``
   * - R-1.4-f
     - Found while the hand-off views were made: ``make flat-top`` had not
       run since the spare cells of release 1.2, and failed on both levels.
       It first stopped on the spare flip-flops' tied clocks, and then read
       hold in ``shift`` at FF of -4.16 ps on ``lka4`` and -0.97 ps on
       ``lka``, because the ``hclk`` delay chain stood 40 um from its pin
       and the steps from ``hclk`` to ``clk`` lost 14.2 ps in the test top
       in place of 7.4 ps.
     - moderate
     - The flat timing leaves the spare flip-flops out of its clock check.
       The ``hclk`` delay chain stands at its pin. ``make flat-top`` passes
       on both levels (+5.38 ps flat on ``lka``, +2.10 ps on ``lka4``), runs
       in every level's sign-off build, and the integration notes bound the
       unshared shift insertion at 85 ps from it.
     - ``make flat-top`` in ``make signoff``; ``runs/flat_top.rst``

Review of release 1.4's crossings
---------------------------------

Tests at the ports of both levels and of a ten-lane build, and a reading of
the crossings between the core and the bus side, found four cases that break
a rule of the specification or the interface. Each is mended in the RTL, and
both levels were laid out again with the mends and signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1.4-g
     - After a stream error, the first BLOCK record that reaches the window
       port closes it for good: the port closed after the last beat of every
       BLOCK record and reopened only at a block start, and none follows an
       error. The DMA is left holding a beat in the middle of a record,
       which after the core reset is taken as a header and raises a second
       stream error.
     - serious
     - The port never closes while the ingest is in its error state, so
       every beat is accepted and dropped until the core reset.
     - ``test=core_reset``, which ends with the stream error case (every
       beat taken within 16 cycles, clean frames after the reset)
   * - R-1.4-h
     - A context access or a FLUSH that reaches the core in the cycle after
       a FRAME record was taken is served as if the core were idle, since
       the idle test read ``frame_busy`` and ``frame_active``, which rise an
       edge after ``frame_start``. A CTX_FRAME write ends OKAY while the
       frame keeps the old number, and a flush runs beside the frame until
       the cost unit's one-client assertion fires.
     - serious
     - The idle test, the start of a pending flush and CORE_IDLE count the
       cycle of ``frame_start`` as a frame in progress. The access ends
       with ERROR and no effect, and the flush runs after the frame.
     - ``test=config``, which ends with sweeps of a CTX_FRAME write, a
       CTX_FRAME read and a FLUSH against a FRAME record, one cycle a
       trial, each judged against the model
   * - R-1.4-i
     - A refused context access followed within a few ns by a core reset
       ends OKAY with the previous access's answer. The core cleared
       ``ctx_ack`` and ``ctx_error`` at one edge, and the bus side, still
       seeing the acknowledge through its synchroniser, read ``ctx_error``
       straight from the core domain. Its asynchronous fall could also
       split ``phase``, ``bus_ready`` and ``hresp`` at one edge.
     - moderate
     - A served access raises ``ctx_ack`` and a refused one
       ``ctx_refused``, each through a synchroniser of its own, and the bus
       side reads nothing else of the core's outcome. A refusal or a core
       reset seen at any point of the access ends it with ERROR, ahead of
       an acknowledge. A request still high when the core leaves reset is
       not served again, because the bus side sees the reset within three
       ``hclk`` edges of its start and lowers the request at the next one,
       at most 10.7 ns after the fall of ``rst_n``. The core's synchroniser
       takes the request no earlier than two ``clk`` edges after the 10 ns
       reset ends (11.3 ns). This holds by the reset's minimum length and
       is not shown by a test.
     - ``test=both_resets,seed=3``, which ends with a refused CTX_FRAME
       read and core resets 5.00 to 9.00 ns after its address phase in
       0.25 ns steps; the crossings entry for ``ctx_refused``
   * - R-1.4-j
     - A bus reset asserted inside the setup and hold window of the edge
       that raises a context request can split ``ctx_request``,
       ``data_write`` and ``data_addr``, which took ``hresetn`` as a
       synchronous reset. The request then carries another word or
       direction, and the core serves it and can change the running
       stream's slot state.
     - moderate
     - ``data_write`` and ``data_addr`` take no reset and load only when a
       transfer is taken, which never happens while a context access is in
       its data phase (``bus_ready`` is low), nor in a bus reset, in which
       an AHB-Lite master drives IDLE. The write data took no reset
       already. An ``hresetn`` edge therefore leaves the request's word and
       direction as issued: the request does not rise and the access is
       lost, or it rises and is served as issued. RTL simulation resolves
       every flip-flop alike, so no bench run can show the case.
     - reasoning in this row; the qualified crossing entry of both
       sign-off configurations, whose reason states it
