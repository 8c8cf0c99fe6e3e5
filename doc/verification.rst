Waterbuck-ACP verification
==========================

The testbench ``acp_tb`` (``tb/acp_tb.sv``) drives the top ``acp`` through its
ports alone and checks every output against the reference model
(``model/acp_model.py``). Both are written from Waterbuck-ACP interface and not
from the RTL. The slices are tested where they stand, so the slice level runs
the same bench with ``dut.u_slice0`` as its instance.

Testbench
---------

The bench has two script threads. The event thread runs on ``clk``. It offers
events, sets the host's readiness, applies ``rst_n``, marks figures and waits
for outputs to drain. The APB thread runs on ``pclk`` and makes register
accesses and commands, including ``presetn`` pulses. The threads order their
steps by numbered signals, so an APB command can be placed during traffic or
between two phases of it. Monitors on the ``clk`` side take every completion
record and credit update and check them as they arrive.

Inputs change and outputs are sampled on falling clock edges, and a handshake
counts for the rising edge that follows. ``clk`` takes its period from
``+period_ns`` (1.25 ns). ``pclk`` runs at 10.038 ns and starts 0.377 ns late,
so its phase against ``clk`` drifts through every run. ``rst_n`` is asserted 0.2 ns
and released 0.3 ns after a rising ``clk`` edge, and ``presetn`` is asserted
and released 1 ns after a rising ``pclk`` edge, away from any sampling point. Both resets
are low at power-up, and nothing is judged until reset has acted.

``cpl_ready`` and ``crd_ready`` are drawn each cycle from a percentage that
the script sets. The draw uses the bench's own generator, seeded from the run
name and ``+seed``, so that a gate-level run with another ``$urandom`` seed
sees the same stimulus.

Every run loads the maps, CQ contexts and contexts it uses through APB before
traffic, and loads them again after BIST. Queue pairs whose context is not
checked are not loaded, because their records and credits do not depend on it.

Test cases
----------

``model/gen_cases.py`` writes the stimulus and expected results of every run
into ``tests/cases/RUN/``. The files are read with ``$readmemh`` and are
regenerated with ``python3 model/gen_cases.py``.

.. table:: Case files

   ================  ==========================================================
   file              contents
   ================  ==========================================================
   ``events.hex``    event thread script, one operation a line (160 bits)
   ``apb.hex``       APB thread script, one operation a line (320 bits)
   ``records.hex``   expected completion records in event order, each with its
                     event number, a flag for records that a reset may lose and
                     a flag for records that must leave their slice in this
                     order
   ``credits.hex``   expected credit sum of each queue pair, with the same flag
   ``contexts.hex``  allowed contexts, grouped by the number of the read that
                     checks them
   ================  ==========================================================

Running the bench
-----------------

Sign-off builds and runs the bench with ``signoff run signoff/acp.toml --only
design,bench``. For a run by hand, Verilator builds it with ``--binary
--timing`` from ``rtl/common/acp_pkg.sv``, the other RTL files in the order of
``designs/acp.json``, the kit's SRAM models, ``tb/models/ICGx1_ASAP7_75t_R.sv``
for the clock gate cell and ``tb/acp_tb.sv``. The kit's SRAM models OR each
write into the old word, so a run-time copy under ``build/`` with that line
corrected must be used. Each run starts from the project root with its plusargs
followed by ``+period_ns=1.25``.

Reference model
---------------

The model applies a batch as the section Batches of Waterbuck-ACP interface
gives it. It produces the records of each queue pair in order, with the CQ
from the map and the drops of disabled CQs, the credit sum of each queue pair
and the context of each checked queue pair.

Because the cut between batches is free, the model gives a set of allowed
contexts. It follows every way of cutting a queue pair's events into batches
of at most ``BATCH_EVENTS`` events, where a batch ends after its first CPL or
NAK. Where every event lies within 64 PSNs of the base, the set holds one
context, and the generator stops if a run meant to be exact gives more. An
event 64 or more beyond the base at its batch start gives two outcomes. After
a ``clk`` reset the set holds the context after every prefix of the events
that were in flight. A context read during traffic may return any of these
intermediate contexts, and a context write during traffic may fall anywhere
among the events of its queue pair.

``model/test_acp_model.py`` checks the model against 14 cases computed by hand
from the interface, among them the window edge, old PSNs, saturation, the
full run of 64, the batch end after a CPL and the record layout. It runs with
``python3 -m pytest model/test_acp_model.py``.

Checks
------

.. table:: Checks of every run

   ===================  =======================================================
   check                rule
   ===================  =======================================================
   records              Each record equals the next expected record of its
                        queue pair in bits 103:0. A record with none expected
                        fails, and every expected record must arrive.
   round-robin order    A record flagged for order must be the next flagged
                        record of its slice (``qp[1:0]``) in the case file.
   CQ                   The ``cq`` field equals the map entry. After a map
                        write during traffic, the new CQ may follow the old
                        one but never the reverse, and events accepted after
                        the command ended must use the new one.
   producer index       Each index is the CQ's previous one plus one under its
                        mask. It starts at 0 after every ``clk`` reset, or at
                        the value of ``PI_WRITE``. ``PI_READ`` at the end must
                        equal the bench's count.
   credits              The updates of a queue pair add up to the sum of its
                        credit fields and never exceed it. An update with no
                        credit or with reserved bits set fails.
   contexts             ``CTX_READ`` after traffic returns one of the allowed
                        contexts.
   held outputs         ``cpl_data`` and ``crd_data`` stay unchanged while
                        valid is 1 and ready is 0.
   reset                ``evt_ready``, ``cpl_valid`` and ``crd_valid`` are 0
                        from 6 cycles after ``rst_n`` falls. ``cpl_valid`` and
                        ``crd_valid`` stay 0 until 64 cycles after it rises,
                        and ``evt_ready`` until 80 cycles after. ``apb_ready``
                        is 0 from the second ``pclk`` cycle of ``presetn``
                        until two falling ``pclk`` edges after it rises.
   BIST                 ``evt_ready`` is 0 from 16 cycles after the command
                        write until 96 cycles before the APB side reads busy
                        at 0. The fail bits and the SRAMs read 0 afterwards.
   APB                  ``apb_slverr``, read data and STATUS are as the script
                        gives them.
   watchdog             A run ends after 400,000 ``clk`` cycles, and every
                        wait has its own limit.
   ===================  =======================================================

The reset windows follow from the two-stage synchronizer, the stretch of 64
cycles and the 16 cycles of ``evt_ready`` at 0 that follow it. The 6 cycles
cover the reset skew of 4 cycles and the output register. The BIST margin
covers the acknowledge crossing to ``pclk`` and one STATUS read.

Runs
----

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 24 64 12

   * - run
     - stimulus
     - cycles
   * - ``+test=throughput``
     - 2,400 events back to back over the slices with the host always ready.
       The rate is taken over events 200 to 2,199.
     - 11,337
   * - ``+test=virus``
     - The power virus in two phases (see Power virus).
     - 7,210
   * - ``+test=random +seed=1``
     - 1,500 events of every kind over 24 queue pairs, some of which share a
       bucket, with random gaps and reserved bits. Host readiness changes from
       0 to 100% every 250 events. The CQs have masks of 7, 0x3F and 0xFF, one
       is disabled, and producer indices start near their wrap.
     - 17,199
   * - ``+test=one_qp``
     - 3,040 events, two slices at a time, each slice at its full rate of one
       event every other cycle. In every slice one queue pair first runs alone,
       then a long run of it is queued while the host holds off, then it is
       mixed with a queue pair of the same bucket and with one of another
       bucket. ACK and CPL PSNs arrive as shuffled blocks of 8 to 32, so the
       base advances by runs of every length, and every slot is reused several
       times.
     - 9,386
   * - ``+test=window_edge``
     - Eight sequences, each sent once packed behind a host stall and once 12
       cycles apart. They cover offsets 63, 64 and beyond, PSNs behind the base
       and 2\ :sup:`23` away, the full run of 64, PSN wrap, NAK and drop
       saturation, credit and completion count wrap, and a preloaded window.
       Then every slice gets runs of every length from 1 to 64, each closed by
       a CPL at the base and followed by an ACK exactly 64 beyond the new base,
       which must be dropped.
     - 19,737
   * - ``+test=full``
     - BIST first, so that every map entry names CQ 0. Each slice in turn is
       filled while the host holds off and must hold exactly 282 events (the
       input path, 256 slots, the waiting batch and the records beyond it),
       then gives up 66 and 40 records and fills again. A context read
       answers while a slice is full. Three events of one queue pair in every
       bucket, filed while the former waits for credit room, must give one
       credit update. Then 1,536 events over all 64 buckets of every slice,
       two queue pairs a bucket in turn. The host holds off until the input
       has refused for 200 cycles, by which time at least 1,024 events (256 a
       slice) must have been accepted. The run measures 1,100. Last, each
       slice in turn queues three ascending sweeps of its 64 buckets, one CPL
       each, behind a host stall. Once the host lets go, the slice starts a
       batch in every slot and its records must follow the round-robin order.
     - 32,216
   * - ``+test=apb_traffic``
     - Traffic over 16 queue pairs while APB reads a context, reads and
       rewrites a busy CQ, loads a spare CQ and its producer index, moves a
       busy queue pair's map entry to the spare CQ and writes a context.
       Register refusals are tried first and the drop count is read at the end.
     - 11,578
   * - ``+test=bist``
     - Traffic, then BIST_RUN while held records make it wait. INDEX, WDATA and
       COMMAND writes are refused meanwhile. The fail bits and the SRAMs read
       0, and the run reloads and sends traffic again.
     - 26,571
   * - ``+test=clk_reset``
     - ``rst_n`` low for 200 cycles while 120 events are held and a BIST_RUN
       waits. STATUS shows the abort and a command is refused. New events are
       offered from the release and the first is taken in the first cycle of
       ``evt_ready``.
     - 9,956
   * - ``+test=pclk_reset``
     - ``presetn`` low for 3 cycles just after a context write was handed over,
       and for 2 cycles with nothing in flight, both in mid-traffic. The first
       access starts in the first ``pclk`` cycle after the release and reads
       busy, a command is refused, and the handed-over write still completes.
       Then writes of INDEX and COMMAND, and reads of STATUS, INDEX and three
       unlisted addresses, whose setup phase is sampled at the first or second
       edge after a release of ``presetn``, or whose access phase ``presetn``
       meets for 1 or 3 cycles. Each write ends with ``apb_slverr`` and changes
       neither INDEX nor RDATA, each unlisted read ends with ``apb_slverr``, and
       the others read busy or INDEX without it.
     - 10,165
   * - ``+test=review_cases``
     - CPL, CPL and NAK of one queue pair queued behind eight other buckets,
       with producer indices from 0xFFFE. Then ``presetn`` while a context read
       is in flight and the host holds records, followed by a write to another
       queue pair. Last, a ``rst_n`` pulse of 3 cycles while 120 events are
       held, and 800 events through a full slice with host backpressure.
     - 12,943
   * - ``+test=pi_sweep``
     - ``PI_WRITE`` of a different value to each of the 256 CQs, then
       ``PI_READ`` of all of them.
     - 65,928

The cycles are those of ``signoff run signoff/acp.toml --only design,bench``
with ``BATCH_EVENTS`` at 4. All twelve runs take 8.4 s of simulation there,
and ``pi_sweep`` alone more than a quarter of their cycles.

Power virus
-----------

Phase one queues 28 runs of ``BATCH_EVENTS`` events in each slice while the
host holds off, each run three ACKs and a CPL of one queue pair, and then
releases them, so that the slices apply full batches. Phase two fills the
buckets again with 200 events a slice, alternating two queue pairs within each
bucket so that every event read ends a batch. It then releases the host and
offers one event every cycle, spread evenly with a new queue pair on each
event. Half the events are CPLs without credit and half ACKs with credit, so
every batch gives exactly one output and the merges run at one record and one
credit update a cycle. Power and IR are taken between ``virus_start_ns`` and
``virus_end_ns``, which equal the bounds of phase two.

.. table:: Figures printed by the bench (``signoff run --only design,bench``, ``BATCH_EVENTS`` = 4)

   =========================================  ======
   figure                                     value
   =========================================  ======
   ``events_per_kcycle``                      1000
   ``virus_phase1_start_ns``                  5922
   ``virus_phase1_end_ns``                    6263
   ``virus_phase1_records_per_kcycle``        410
   ``virus_phase1_credits_per_kcycle``        484
   ``virus_phase2_start_ns``                  7263
   ``virus_phase2_end_ns``                    8263
   ``virus_phase2_records_per_kcycle``        985
   ``virus_phase2_credits_per_kcycle``        985
   ``virus_start_ns``, ``virus_end_ns``       7263, 8263
   =========================================  ======

Four slices applying a batch in every slot give two outputs a cycle, so 985
records and 985 credit updates per 1,000 cycles show a batch in nearly every
slot of phase two. The bench fails the run when phase two gives fewer than 980
records or credit updates per 1,000 cycles. Phase one is bounded by a full batch every 8 cycles in
each slice (500 per 1,000 cycles), since a slice reads one event in each
read slot. Its end mark comes after the outputs were
quiet for 64 cycles.

Results
-------

.. table:: Sign-off checks of the bench on the RTL

   ==========================  ================================================
   check                       result
   ==========================  ================================================
   bench                       12 of 12 runs pass, 8.4 s of simulation
   coverage                    99.3% of lines, 98.4% of branches (90% needed)
   mutants of ``acp``          28 of 30 over all modules (85% needed), 20 of
                               20 in control logic (70% needed)
   mutants of ``acp_slice``    29 of 30 over all modules, 18 of 20 in control
                               logic
   ==========================  ================================================

The bench figures come from the run named under Runs, the coverage from
``signoff run signoff/acp.toml --only coverage``, and the mutants from
``signoff run signoff/acp.toml --only mutants`` and ``signoff run
signoff/acp_slice.toml --only mutants``, all with ``BATCH_EVENTS`` at 4. The round-robin sweep of the ``full`` run catches two mutants of the bucket
arbiter that survived before it was added. One lets a single bucket count as
lying after the pointer, and one loads the pointer's next value in the read
slot. Both change only the order in which a slice serves its buckets.

The run ``bist_fault`` holds bit 93 of context bank 1 in ``u_slice1`` at 1
through the SRAM model's stuck-bit switch, which the RTL bench now compiles in
place of the kit's model. BIST must then set fail bit 7 alone, read over APB,
and after the bench releases the fault a second BIST must read 0. It catches
the mutant that holds the BIST clear at 1. The design's bench already holds
twelve runs, the most that sign-off takes, so ``bist_fault`` stands in
``signoff/acp.toml`` as an extra bench. Sign-off's bench check and its release
mode leave extra benches out, so there that mutant still survives (27 of 30).
The slice's mutants run in CI since this change (about four minutes at four
threads).

The five survivors change nothing that the ports can show:

.. table:: Surviving mutants

   ======================================  ====================================
   mutant                                  reason it is not seen
   ======================================  ====================================
   producer-index row 65 clocked on the    The row takes the same value half a
   falling edge                            cycle early. Its only reader
                                           samples it at the next rising edge,
                                           where the forward already supplies
                                           that value.
   batch former loads its bucket without   The two differ only in the first
   a pending read                          reset cycle after a read start. The
                                           bucket is loaded again by the first
                                           read after the reset, before any
                                           use.
   ``mbist_idle`` ignores the command      BIST_RUN starts only after the
   response                                previous command's response has
                                           reached the top.
   C3/C4 window marks load while C2 is     Batches come at most every second
   not valid                               cycle, so the marks are loaded from
                                           the same batch one cycle earlier.
   a context read writes its word back     The word written back is the one
                                           read, unchanged, and a batch behind
                                           it takes the same word by forward.
   ======================================  ====================================

Checking the checks
-------------------

Each check was seen to fail once on a bad input, in scratch copies of the case
files or of the bench.

.. table:: Checks made to fail

   ====================  ============================================  ==============
   check                 bad input                                     failing run
   ====================  ============================================  ==============
   record fields         one PSN bit of an expected record             throughput
   CQ                    the CQ of an expected record                  throughput
   unexpected record     one expected record removed                   one_qp
   missing record        one expected record added                     one_qp
   credits               one credit sum off by one                     random, seed 1
   contexts              one bit of an allowed context                 one_qp
   lost events           only the first allowed context after reset    clk_reset
   window edge           either outcome removed (both are produced)    window_edge
   drop count            expected ``STATS_READ`` off by one            random, seed 1
   APB error             ``apb_slverr`` expected on a legal write      apb_traffic
   STATUS after presetn  busy expected at 0                            pclk_reset
   input full            1,024 raised to 1,200                         full
   producer index sweep  one read-back value                           pi_sweep
   round-robin order     two records of slice 0 swapped                full
   producer index        bench count advanced by two                   review_cases
   map change            new CQ required from the command write        apb_traffic
   throughput            limit raised to 1001                          throughput
   reset windows         80 cycles raised to 90, 64 raised to 300      clk_reset
   held outputs          held data compared inverted                   random, seed 1
   BIST window           margin set to 0                               bist
   zero credit           rule inverted                                 throughput
   ``apb_ready``         rule inverted                                 pclk_reset
   presetn release       window widened to three edges                 pclk_reset
   run length            one node of the run tree forced wrong in a    window_edge
                         scratch copy of the RTL
   BIST fault            fault in slice 2's link SRAM bit 7 (fail bit  bist_fault
                         9), no fault, and a fault never released
   ====================  ============================================  ==============

Gate-level simulations
----------------------

Three simulations of the project's own run on the gate netlists, outside the
bench (``make scan-sim xprop-sim bist-sim``, or ``make gate-sims``). They use
the kit's cell models, a 50 ps clock-to-output on the register models so that
zero-delay clock buffers do not race, and SRAM models in ``tb/models`` that
write plainly and read the old word. No SDF is applied.

.. table:: Gate-level runs (final netlists of slice route 10 and top route 13)

   ==========  ===============================================  ==========================================
   run         checks                                           result
   ==========  ===============================================  ==========================================
   scan-sim    each chain traced in the netlist, then shifted   20 chains, lengths 1,257 to 1,258 in the
               with an alternating pattern, a walking one and   slices, 3,674 to 3,675 and 324 in the
                                                                top, 3,931 shift cycles; passed
               a random tail; the distance and every bit are    (Verilator, and once in Icarus four-state)
               checked against the traced length and inversion
   xprop-sim   after reset, idle cycles, table loads and 40     0 unknown of 21,227 samples, on the RTL
               events; ``evt_ready``, ``cpl_valid``,            and on the netlists
               ``crd_valid``, ``apb_ready`` and ``apb_slverr``
               never unknown, data known while valid
   bist-sim    BIST from APB on all 19 SRAMs, result 0,         fail bits 0, 2,904 cycles; passed
               SRAMs read back as 0 afterwards
   ==========  ===============================================  ==========================================

``scripts/gls/test_gls.sh`` makes each fail: an SI pin of the slice tied to 0
(one chain wrong), ``cpl_valid`` forced unknown for three cycles (three
unknowns), and bit 7 of slice 2's link SRAM stuck at 1 (fail bits 00200).

The four-state run found 661 unknown control samples in the RTL, where the
round robin of the merges indexed its requests through a signed size cast.
Verilator, which runs the bench, had read the index as unsigned. The index is
now an unsigned variable and the run passes. Scan capture is not simulated,
``scan_out`` is not part of the unknown check.

``make bist-fault-sim``, part of ``make gate-sims``, runs the same BIST with
bit 7 of ``u_slice2.u_link_ram`` stuck at 1 and passes only when the result
names that SRAM alone (fail bits 00200). On the final netlists of top route
12 it found the fault in 2,904 cycles. Run with ``BIST_FAULT=`` (no fault) it
failed, reading fail bits 00000.

Flat timing
-----------

``make check-flat-timing`` times both final netlists linked together, each
level's SPEF of the corner read in (the slice's once for each instance), in
every mode at every corner, one sta session each. In the shift mode 9,152 of
the top's registers sit behind clock gates through which sta passes no rising
edge of ``clk`` while ``test_mode`` holds the gate open, so the flat run does
not time their shift paths. Sign-off's own shift timing of each level does.
``make check-spef`` holds each level's sign-off SPEF against its netlist
(header, units, design name, every net with two or more connections
annotated, no zero capacitance on a loaded net).

Not checked
-----------

The following are outside the bench or left free by the interface:

- the order of records of different queue pairs outside the round-robin
  sweep of the ``full`` run, how events are cut into batches, and the number
  of credit updates
- RDATA after a write command, and whether STATUS.aborted clears when the next
  command starts
- a CQ write that changes the enable or the mask while the CQ has records in
  flight
- a context write abandoned by a ``clk`` reset
- whether a context read waits behind records that the host holds (the
  ``review_cases`` run holds them, but the read may finish first)
- the SRAM activity of the virus, which the bench cannot see (its output
  rates are the evidence)
- the drop counter beyond its first values
- the scan chains, which have their own shift simulation, and the
  ``acp_slice`` ports, which are reached only through the top
- random stimulus beyond seed 1
- STATUS.busy in the four ``pclk`` cycles after ``apb_ready`` rises, since the
  ``pclk_reset`` reads that meet a reset sample STATUS while ``apb_ready`` is
  still 0, and WDATA writes or a 2-cycle ``presetn`` in an access phase
