=============================
Interlaken-WPQ design review
=============================

1 Result
========

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it and recomputing its budgets.
Each finding below came with a failing case and was fixed in the plan, and
the Interlaken-WPQ specification carries the fixed design. The findings of
the first review are DR-1 to DR-12. A second review of the revised plan gave
R2-1 to R2-5. I-1 to I-4 were found while the design was built and tested,
and were fixed the same way. The drain-pick race is not a finding, because
the requirements schedule its fix as the ECO (Interlaken-WPQ specification,
section 12). ECO-1 to ECO-5 came from a later review of the ECO plan, which
was fixed in the same way. G-1 to G-10 came from an independent review of
the flow changes of the 1.0 GHz grade (specification, section 14), made
before the grade's release build, with the routes of run 24 as its
evidence.

The findings are listed in the following table. Bench runs are named by
their ``+test`` argument, and flow runs by their make target or check.

.. list-table::
   :header-rows: 1
   :widths: 6 7 40 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - high
     - With both sides of every boundary registered, the media station's
       credit loop is 4 cycles against 3 lines, and a bank's drain loop is
       5 cycles against 2 lines. The sustained workload reaches 81.6 GB/s
       at the media ports and 87.0 GB/s from the banks, against 108.8.
     - Every pool holds its loop times its rate: input buffer 6 beats,
       drain buffer 3 lines, media station 4 lines (specification,
       section 4.2).
     - ``workload`` (``host_gbps``, ``media_gbps`` at least 108.8)
   * - DR-2
     - high
     - A line presented in cycle 12 is taken at that edge, but a
       registered ready reaches the station one cycle later. Advancing on
       it drops a line when ready falls, holding on it sends a line twice,
       and dropping valid halves the rate to 54.4 GB/s.
     - The media station's output register loads, and its credit returns,
       from the live ``media_wr_ready`` through clock-gate enables, with
       551 ps inside.
     - ``media_ready``, and sign-off timing, setup at SS
   * - DR-3
     - high
     - Host A's write to a line is completed while its first beat waits
       for an entry credit behind a held media port. Host B then writes the
       line, reaches the bank first, and A's older data is written to media
       after B's.
     - The completion is returned when the first beat leaves the crossbar
       register, where its order is fixed, since the bank's write pipeline
       never stalls.
     - ``random``
   * - DR-4
     - high
     - A hash change holds writes off, ``flush_req`` rises during its
       drain, and ``flush_done`` rises. The hash logic then releases the
       shared hold-off, hosts get completions, and power is removed with
       those lines resident.
     - One hold-off request per cause, each cleared only by its own
       completion. A hash change waits while ``flush_req`` is high.
       ``flush_done`` is recomputed every cycle.
     - ``flush``, ``hash_srcen``
   * - DR-5
     - medium
     - The first status read after a ``FLUSH`` write returns the
       synchronized copy from before the write, so a driver polling busy
       exits while lines are resident.
     - Request state lives in the APB domain (trigger toggle against a
       synchronized completion toggle, hash request against its
       acknowledge).
     - ``apb``
   * - DR-6
     - medium
     - A core reset alone lets the release of the toggle synchronizer look
       like a new flush trigger. An APB reset alone flips the toggle back
       with the same effect. A core reset loses the enables and hash
       select, and an APB write during it completes while the logic behind
       it is in reset.
     - Each domain gets a copy of the other's reset, handshakes idle in
       either reset, edge detectors load in reset, configuration is
       replayed, core-side writes wait, and minimum reset lengths are
       derived (specification, section 2).
     - ``reset_core``, ``reset_apb``, ``reset_min``
   * - DR-7
     - medium
     - Host 0 sends the first beat of line X and pauses. The open entry
       blocks every other source's write to X, their credits for that bank
       run out, every port stops, and a flush never completes.
     - The front end sends a first beat only once its second beat is held,
       so an entry is open for a few cycles whatever the host does. Idle
       latency becomes 13 cycles.
     - ``random``, ``flush``, ``idle_latency``
   * - DR-8
     - medium
     - An early macro clock of 40 to 60 ps set at SS is 24 to 36 ps at FF,
       while the macro's typical-only 50 ps hold does not shrink. Hold
       slack is -6 to +6 ps before flat timing's 4 to 6 ps penalty.
     - The lead is set at FF, at least 42 ps there and about 70 ps at SS,
       and the setup of the paths into the macros is timed with it.
     - sign-off timing, hold at FF, and the flat timing script (``make signoff``)
   * - DR-9
     - medium
     - The host interface has 1,388 pins and the media interface 1,220.
       At about 18 pins per um on metal 4 and 6, a 62 um front-end row
       holds 1,130, and above the banks the top has only vertical metal 7.
     - The front-end row is at least about 78 um tall, with a die of about
       240 x 292 um.
     - floorplan check in CI
   * - DR-10
     - medium
     - The cheapest merge veto (XNOR2, NAND3, NOR2, NAND2) adds about
       117 ps at SS, and about 165 ps with spare-cell wiring and derate,
       against the 80 ps reserved.
     - At least 165 ps of setup slack into the merge decision, a spare
       group within 10 um of its driver, and a placement ECO of the match
       region if the reserve cannot be held.
     - match-path slack at placement, ``runs/``, and frozen sign-off timing
   * - DR-11
     - low
     - A split of 250 ps top and 300 ps partition with the 5% late derate
       is 577.5 ps, and the clock port's driving cell adds about 26 ps,
       about 604 ps against the 595 ps cap.
     - 240 ps top and 280 ps partition, in derated terms with the driving
       cell counted, about 572 ps.
     - flat insertion script (``make signoff``)
   * - DR-12
     - low
     - If a second beat's clear of the open flag wins over a merge's set at
       the same edge, a merge matched one cycle before the pick loses its
       bytes, outside the window that the ECO closes.
     - A merge's set of the open flag wins.
     - pipeline model (``make model``), and ``open_edge``
   * - R2-1
     - high
     - With hold-off only at line boundaries, a host that stops between
       the two beats of a line keeps that line incomplete and counted as
       resident. ``flush_done`` and the hash switch then wait for it
       without limit.
     - Hold-off stops acceptance after any beat. A lone first beat stays
       buffered, is left out of every empty condition and is not completed.
       Its second beat is accepted after the release.
     - ``flush``, ``hash_srcen``
   * - R2-2
     - medium
     - Each domain's copy of the other domain's reset is asserted
       asynchronously and drives synchronous logic of a domain that is
       running. Its edge can fall anywhere in the receiving clock's cycle,
       so registers that it feeds can resolve differently.
     - The copy passes through two further plain stages on the receiving
       clock, and only their output is used in logic. The minimum reset
       lengths include them.
     - sign-off crossings check, and ``reset_min``
   * - R2-3
     - medium
     - A second ``FLUSH`` write while ``FLUSH_BUSY`` is set toggles the
       trigger back to equal the completion toggle. ``FLUSH_BUSY`` then
       reads 0 while lines are resident.
     - The second write is recorded in a pending bit. That flush starts
       when the first completes, and busy stays set until it completes too.
     - ``apb``, ``flush``
   * - R2-4
     - high
     - A core reset between the two beats of a line leaves the host
       holding the second beat valid. The beat count restarts at reset and
       takes it as a first beat, so the port stays one beat out of step.
     - The host drops valid during a core reset and restarts the line from
       its first beat (interface specification, section 5.1).
     - ``reset_core``
   * - R2-5
     - medium
     - An APB reset alone returns ``SRC_EN`` and ``HASH_SEL`` to their
       reset values while the core keeps the old settings, so the core
       runs with settings that the registers no longer show.
     - The configuration is replayed after a reset of either domain. A
       hash reset value that differs from the core's is applied through the
       normal hold-off and drain, with ``HASH_PENDING`` set until it is
       acknowledged.
     - ``reset_apb``
   * - I-1
     - medium
     - After a core reset with ``HASH_SEL`` = 1 and ``flush_req`` high, the
       replayed hash change waits for ``flush_req`` to fall. With
       ``flush_done`` held low until the replay is acknowledged, the
       power-fail logic never sees ``flush_done``.
     - ``flush_done`` does not wait for the replay. Host ready still does.
     - ``flush``, ``reset_core``
   * - I-2
     - medium
     - ``host_wr_ready`` and the other handshake outputs come from registers
       reset through the reset stations, so they stay high for two core
       cycles after ``rst_core_n`` is asserted, and a beat taken then is
       lost with the reset.
     - The four handshake outputs are gated by the core reset
       synchronizer's output, which falls asynchronously.
     - ``reset_core``, ``reset_min``
   * - I-3
     - low
     - ``FLUSH_BUSY`` compared the toggles directly while ``FLUSH_DONE``
       was set one APB cycle after they matched, so a status read in that
       cycle returned neither busy nor done.
     - ``FLUSH_BUSY`` reads an outstanding flag cleared in the same edge
       that sets ``FLUSH_DONE``.
     - ``apb``, ``flush``
   * - I-4
     - medium
     - With each register file's power drawn under its own outline, the
       top's static drop is 2.43% VDD against its 2.0% share (run 20's
       layout). A register file draws 6.2 mW, and its current runs along
       the bank's 0.288 um metal 6 straps for up to 10 um to the top's
       metal 7 pairs, which stand 20.7 um apart.
     - The bank's metal 6 pairs over the macro row are 0.544 um wide, the
       layer's widest width (specification, section 10).
     - ``make top-ir``
   * - ECO-1
     - high
     - In the review of the ECO plan (specification, section 12), a
       same-port rewrite matched in its line's pick cycle was refused and
       allocated blocked, linked as the picked entry's successor. Each
       entry's link flops are enabled only by its own other-source hit, and
       the routed netlist keeps no per-entry pick flag, so the link cannot
       be built for 64 entries. Without it the new entry stays blocked at
       its source's head, the port's entry credits for the bank run out and
       ``flush_done`` never rises.
     - The refused write allocates unblocked and unlinked. Its source's
       order keeps it behind the picked entry, which is that source's head
       (specification, section 12.1).
     - ``pick_cycle`` (ECO bench), pipeline model (``make model``),
       reference model tests
   * - ECO-2
     - medium
     - In the review of the ECO plan, the veto needed a 6-bit compare of
       the hit entry with the pick and ``pick_valid``, against four XNOR2
       spares. The hit entry's index is not a net of the routed netlist,
       and each source's merge result reaches its consumers through 11
       partial nets of both polarities, against two NAND2 and two NOR2. An
       ungated ``cr_merge`` returns a credit still held, and a 17th line
       then reloads a resident entry. An ungated ``write_alloc`` keeps the
       previous occupant's mask bits, and an unswitched target entry, valid
       flag or tail loses the write.
     - The RTL clears each entry's merge hit while the entry is picked,
       before the hits form the merge decision, so every consumer sees the
       refusal. The bank logic is synthesized again and placed as a
       placement ECO (specification, sections 12.2 and 12.3).
     - ECO bench, with same-port rewrites in ``random``, ``flush``,
       ``merge_full`` and ``hash_srcen``, and ``pick_cycle``
   * - ECO-3
     - medium
     - In the review of the ECO plan, the 165 ps reserve had been read at
       placement on ``write_alloc_reg`` and ``cr_merge`` only (291 ps, run
       02). At frozen sign-off the nets that the veto must gate have 163.8
       to 286.7 ps of setup slack, the veto's inputs arrive up to 95 ps
       after the merge result of source 0, the four gates take 151 ps into
       10 fF, and the spares stand up to 79 um from the gated drivers. The
       gated merge comes out about 95 ps negative.
     - No metal-only ECO. The reserve is judged on the routed database
       through every gated net, with the arrival of the veto's inputs, and
       the ECO is a placement ECO of the resynthesized bank logic in which
       only new and resized cells move.
     - setup at SS in the ECO bank's sign-off
   * - ECO-4
     - low
     - In the review of the ECO plan, the directed case of the pick-cycle
       window gave completions in cycles 6 and 9. A completion comes 4
       cycles after the second beat's handshake (specification, section
       4.1), here cycles 1 and 4, so a test coded from the case failed on
       both designs.
     - The case gives cycles 5 and 8. The reference model's completion,
       also one cycle late, now comes 4 cycles after the second beat.
     - ``pick_cycle``, ``idle_latency``, reference model tests
   * - ECO-5
     - low
     - In the review of the ECO plan, the pipeline model's ECO variant
       wrote the picked entry's successor and cleared its youngest flag,
       which the change cannot build. With the buildable change the picked
       entry stays youngest through its drain cycle beside the new entry,
       and the model's hit search, which kept the last youngest match, let
       the draining entry win and reported a false order failure after
       219,022 states.
     - The model's ECO variant allocates the refused write unblocked,
       leaves the picked entry's flags as the RTL does, and matches only
       pending entries, as the bank's OR of per-entry hits does. The
       youngest-flag rule of specification section 6.2 allows the draining
       entry.
     - pipeline model (``make model``)

   * - G-1
     - medium
     - At 1.0 GHz the bar on a port register's clock against the mean is
       50 ps. The bank's first route clocked its drain outputs at the east
       end 56.1 ps after the mean, over three 80 um trunk nets that ran more
       on metal 4 and 5 than at 850 MHz. Widening the trunk changes the
       clock structure beyond sizing.
     - The nets above the bank's tree leaf level get 0.12 um wires on metal
       4 and 5 and 0.16 um on metal 6 before global routing (specification,
       section 14.4). The tree's topology and cells are unchanged.
     - ``clocks`` in the bank's sign-off; the top's sign-off and flat
       insertion on a bank with the rule
   * - G-2
     - low
     - The rule's spacing is below the 0.072 um that the spacing tables give
       such wide wires, and its metal 4 wires add 147 markers of one DRC
       class (V3.M4.AUX.2, single V3 cuts) that sign-off does not judge.
     - The spacing is stated as the layers' own. The class is recorded in
       run 24. A rule on metal 5 and 6 only would avoid it and was not
       tried.
     - ``drc`` in the bank's sign-off and its two further draws
   * - G-3
     - medium
     - The tree and global-route repairs time the trunk without its rule.
       Before its ECO stage the routed bank had -8.9 ps of setup and
       -5.1 ps of hold at SS.
     - The grade's bank repairs setup and hold in its ECO stage, on the
       extracted wires, and hold to 10 ps after a 3 ps repair came out at
       +0.2 ps.
     - ``slack`` in the bank's sign-off; flat timing
   * - G-4
     - medium
     - ``flow/eco.tcl`` now legalizes resized cells and takes the grade's
       options. It is an input of every 850 MHz ECO stage, so those stages
       and all after them are out of date, although no 850 MHz ECO stage
       resized a cell.
     - One rebuild of the 850 MHz design must give GDS, DEF and netlists
       byte-identical to release 1.1's.
     - the 850 MHz rebuild at the release commit
   * - G-5
     - low
     - An ECO edits file that was named but missing was skipped, and the
       stage wrote the routed database unrepaired.
     - ``flow/eco.tcl`` stops with an error, and ``flow/route.mk`` names
       every level's edits.
     - every ECO stage of the grade's release build
   * - G-6
     - low
     - The grade's constraint edits matched substrings, so 1176 would have
       matched inside 11760, and the written constraints were no make
       target.
     - Edits match whole words, and the constraints are outputs of the
       grade's setup. A budget of 7060 is refused.
     - ``flow/grade_sdc.py`` on a bad input; ``sdc`` in every grade
       sign-off
   * - G-7
     - low
     - A path from a top port straight to a partition pin, such as a scan
       input in ``func`` mode, meets the top's 470 ps and the partition's
       600 ps, so the top keeps 130 ps for its wires (236 ps at 850 MHz).
     - Stated in the specification, section 14.2.
     - ``slack`` in the top's sign-off; flat timing
   * - G-8
     - medium
     - The grade's settings reach its stages on the make command line only,
       so a changed setting rebuilds nothing and a folder can mix recipes.
     - The grade's folder keeps its settings and refuses a build with
       others. The grade's figures of record come from one build from an
       empty folder.
     - ``make signoff-1ghz`` from an empty folder
   * - G-9
     - medium
     - The grade's routed top had -9.0 ps of setup at SS, from
       ``media_wr_ready[1]`` into the media station's write pointer, and its
       ECO stage repaired hold only.
     - The top repairs setup to 30 ps at the tree and global route and to
       20 ps in its ECO stage.
     - ``slack`` in the top's sign-off; flat timing
   * - G-10
     - low
     - Nothing checks that the grade's top pins, pin order and partition
       abstracts stay equal to the 850 MHz ones. The review found them equal
       at the floorplan.
     - A check of the grade's top outline and pins and its partitions'
       outlines and pins against the 850 MHz floorplan and placed
       abstracts (``scripts/dropin_check.py``), a step of ``make
       signoff-1ghz``.
     - ``make grade-dropin``; ``own-bad-dropin_moved_pin``

2 Results of the named runs
===========================

The result of each finding's run is listed in the following table. The
bench runs are from the top's sign-off configuration (all twelve runs pass)
and the flow runs are named by their record in ``runs/``.

========= =================================================================
ID        Result
========= =================================================================
DR-1      ``workload``: 108.84 GB/s at the host and the media ports
DR-2      ``media_ready`` passes; setup at SS passes at the top (run 15)
DR-3      ``random`` passes
DR-4      ``flush`` and ``hash_srcen`` pass
DR-5      ``apb`` passes
DR-6      ``reset_core``, ``reset_apb`` and ``reset_min`` pass
DR-7      ``random``, ``flush`` pass; ``idle_latency`` gives 13 cycles
DR-8      macro lead 43.8 to 59.9 ps at FF on the routed bank, every
          register file's clock pin against the flop mean
          (``macro-lead``, run 31; it fails below 42 ps, and failed on
          the bank before run 31 at 38.1 ps); sign-off hold at FF passes
          in the bank at +8.7 ps (run 31); flat hold at FF passes at
          +1.1 ps, inside the front end, and at SS at +10.3 ps on a
          register file's read data in the bank (``flat-timing``, run 31)
DR-9      floorplan check passes in CI
DR-10     291 ps into the merge decision at placement (run 02)
DR-11     flat insertion of ``clk_core``, late at SS, is 325.8 to 512.8 ps
          against 595 ps (run 15)
DR-12     ``make model`` and ``open_edge`` pass
R2-1      ``flush`` and ``hash_srcen`` pass
R2-2      sign-off crossings passes at every level (run 15);
          ``reset_min`` passes
R2-3      ``apb`` and ``flush`` pass
R2-4      ``reset_core`` passes
R2-5      ``reset_apb`` passes
I-1       ``flush`` and ``reset_core`` pass
I-2       ``reset_core`` and ``reset_min`` pass
I-3       ``apb`` and ``flush`` pass
I-4       ``make top-ir`` passes at 1.76% VDD, 1.69% VSS, and sign-off's
          own drop check at 1.71% VDD, 1.83% VSS (runs 21 and 22)
ECO-1     ``pick_cycle`` passes on the ECO RTL and fails on the frozen RTL;
          pipeline model with the ECO rule, no error (4,350,337 states);
          the plan's blocked refused write fails "blocked entry has a
          predecessor that links to it" after 190 states
ECO-2     ECO bench, twelve runs with same-port rewrites anywhere, passes
ECO-3     measured in a later run
ECO-4     ``pick_cycle`` and ``idle_latency`` pass; reference model tests
          pass
ECO-5     ``make model`` gives no error for the ECO variant and the
          erratum's failure for the frozen one
G-1       bank port-register skew 42.9 ps against 50 ps in sign-off (run
          25; 38.8 ps in run 24); the top on such banks: sign-off's
          ``clocks`` passes, flat insertion 325.2 to 528.4 ps against 595
          and flat port-register skew 45.7 ps at SS (run 25)
G-2       147 markers of V3.M4.AUX.2 on the bank, not judged; ``drc``
          passes (run 24), and in run 25 in the bank's run and both further
          draws
G-3       bank setup +12.2 ps, hold +0.2 ps at its 3 ps repair (run 24);
          +10.6 ps and +7.7 ps at its 10 ps repair (run 25)
G-4       one rebuild of the 850 MHz ECO stages and all after them gave
          GDS, DEF, netlists, databases and views byte-identical to run
          22's (run 25, record section 6)
G-5       every ECO stage of run 25 named its edits file and printed its
          edits (bank, front end, top)
G-6       ``flow/grade_sdc.py`` refuses a budget of 7060 (run 24)
G-7       top's worst path at placement +20.3 ps (run 23)
G-8       run 25 built the grade from an empty folder with one commit's
          recipe; the make was taken on in the same folder after the
          kernel stopped one stage for memory (record, section 1)
G-9       the top's ECO stage repaired setup from +4.1 ps to +12.3 ps;
          sign-off +14.0 ps at SS, flat +4.2 ps (the front end's own
          path) (run 25)
G-10      run by hand on run 24's grade against run 22: the top's 2,720
          pins, 952 bank pins and 6,404 front-end pins equal; one moved pin
          fails it
========= =================================================================
