Verification
============

The block is verified against a reference model written from the interface
chapter, with three self-checking testbenches: one for the top, one for the
tile and one for the extension unit. The top testbench is written from the
interface chapter by an author other than the RTL's. Assertions in the RTL
check the plan's margins while every bench runs. Sign-off repeats the benches
on the synthesized and final netlists and measures coverage and mutants. The
status column gives what has been run. Results are recorded in the run
table.

Reference model
---------------

``model/sxt_model.py`` is functional for the whole block and cycle-accurate
for the extension unit. For a stream of ingress words it gives every segment
record of each pass, as a set since the order among tiles and units is free,
and each pass end word with its record count. For a seed and the window and
profile contents it gives the extension unit's result and the cycle in which
``rec_valid`` rises or ``seed_ready`` returns, following the timing in the
interface chapter. The benches neither call the model nor write files, so the
model writes their stimulus and expected results into ``tests/cases/``, each
file with a first line that names its generator. Every case file carries the
``ELEMENTS`` it was made for, and a bench refuses cases made for another
value. ``model/make_cases.py --check`` regenerates the cases and compares
them with the committed files.

Top testbench
-------------

``tb/sxt_top_tb.sv`` drives the ingress and egress ports of ``sxt_top`` at the
stated clock periods and checks every egress word against the model. It also
checks the port rules of the interface chapter in every run: data held until
the transfer, no transfer accepted or presented while either domain is in
reset, and the pass end word after every record of its pass. Its 12 runs are
sign-off's bench runs, the most that sign-off allows, so a new case joins the
run that it fits. Together they must finish within 40 s.

.. list-table::
   :header-rows: 1
   :widths: 14 48 22 16

   * - Run
     - What it drives and checks
     - Covers
     - Status
   * - ``workload``
     - Random protein sequence with the BLOSUM62 background frequencies
       against eight queries, sustained. Checks every record and prints
       ``FIGURE residues_per_kcycle``, which must be at least 990. Its
       activity gives the power figure.
     - throughput goal, R3
     - passed at 192
   * - ``dense``
     - Low-complexity sequence against matching queries, so that every stall
       source fires: skid high-water mark, full flag FIFO, seed FIFO
       high-water mark and age guard. Two runs of eight A, each after a
       drain, leave vectors waiting in every entry of every flag FIFO while
       the groups capture nothing. Checks every record and no loss.
     - stall bound, FIFO depths
     - passed at 192
   * - ``egress_hold``
     - Holds ``out_ready`` low for longer than the stream needs to advance
       1,300 residues while records are waiting, so the age guard must trip,
       then releases it. Checks every record.
     - R3
     - passed at 192
   * - ``config_edges``
     - Residue words that end in the last three residues before a query
       load and before a profile write, with matches in those residues.
       Checks the records against the model.
     - R2
     - passed at 192
   * - ``delimiter``
     - Identical words on both sides of a sequence delimiter and at a pass
       start, and residue words that span a delimiter. Checks that no
       segment crosses either.
     - R5
     - passed at 192
   * - ``reset_core``
     - Asserts ``rst_core_n`` alone in mid-traffic, in the middle of a
       packet, and offers a word in the first cycle after reset ends. Checks
       that the ports close on fabric edges within 4 edges, that nothing is
       accepted while closed, that ``in_ready`` rises within 20 fabric
       cycles, and that the rest of the interrupted packet is discarded.
     - R4, R11, R13
     - passed at 192
   * - ``reset_fabric``
     - Asserts ``rst_fabric_n`` alone in mid-traffic and offers a word in the
       first cycle after reset ends. Same checks as ``reset_core``.
     - R4
     - passed at 192
   * - ``share``
     - Dense load with every tile producing records and ``out_ready``
       throttled. Checks each tile's share of egress records against one
       eighth and reports the longest wait.
     - R7
     - passed at 192
   * - ``pass_mix``
     - Ends a pass while ``out_ready`` is low and a tile-0 record is in the
       chain, then starts the next pass with an early tile-7 record. Checks
       that every record of the first pass leaves before its pass end word
       and that word before any record of the next pass.
     - R10
     - passed at 192
   * - ``gaps``
     - Random gaps in ``in_valid`` and ``out_ready``, a different query
       length, X-drop and threshold in each tile, and profile packets that
       load part of the profile, one of them past position 255. The run
       starts with ``test_mode`` at 1, set while both resets are held, so
       the resets bypass their synchronizers. Checks every record against
       the model.
     - port rules, per-tile configuration
     - passed at 192
   * - ``packets``
     - Words with other tags, body beats with no packet open, residue words
       outside a pass, a query packet and a profile packet cut short, and
       tile fields in pass start and pass end headers. Then two query
       packets, each for one tile and shorter than the query before, cut after
       the first beat, one by a header and one by a residue word inside a pass.
       Copies of the old elements on both sides of the new length follow, so
       an element at or beyond the length that still matched would give a
       record. Checks the records and pass end words against the model.
     - packet rules, query length, R13
     - passed at 192
   * - ``positions``
     - One query in every tile with staircase copies in the database, so that
       a seed starts at every query position and two-run vectors queue in
       every group's flag FIFO. Checks every record against the model.
     - merge loop, seed positions
     - passed at 192

Tile and extension unit testbenches
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 14 16

   * - Bench
     - What it checks
     - Run by
     - Status
   * - ``tb/sxt_tile_tb.sv``
     - One tile through its broadcast, configuration and record ports, with
       the stall honoured from the fifth cycle after ``stall_req`` rises.
       Checks the records of each drain against the model in free order and
       one ``cfg_ack`` for each drain marker. Runs ``workload`` (background
       sequence), ``dense`` (low complexity, must raise ``stall_req``),
       ``units`` (all four extension units at work at once) and ``hold``
       (``rec_ready`` held low and throttled). At 192 elements ``units``
       checks all four units at once, each fed by three groups (R14).
       ``guard`` holds records so that one seed waits in each unit and checks
       that ``stall_req`` stays low until the newest word is 120 words past
       the oldest waiting leftmost word, rises within 8 cycles of that and
       holds until the seed can have left. ``reset`` resets the tile in
       mid-traffic with runs in every merge loop and writes threshold 0 in the
       first cycle after reset, so any leftover seed would become a record.
       ``cut_query`` writes a length of 50 and one query beat over a query
       of 192 elements and then streams copies of the old elements beyond
       the new length, which must seed nothing.
     - sign-off, tile level
     - passed at 192
   * - ``tb/sxt_extend_tb.sv``
     - ``sxt_extend`` alone. Checks every seed-to-record latency and every
       record field against the model cycle for cycle, for random and
       BLOSUM62 profiles, long extensions, seeds at the query ends and at
       database position 0, delimiters in the window, seeds next to the
       newest residue and records held by ``rec_ready``. The class
       ``unimproved`` covers seeds whose left phase never improves, including
       records of length 0. ``busy`` and ``busy_word`` are checked in every
       cycle that the interface defines them.
     - ``scripts/check_latency.sh``
     - passed at 192

Assertions
----------

The assertions are in the RTL and fail any bench in which they fire. Each is
disabled while its own module's reset is asserted or unknown, and until that
module has sampled its reset asserted at a clock edge. From the release of
that first reset on, every assertion is checked in every cycle. The wait for
a first reset is needed because gate simulation starts every register from a
random value, and a tile's ``rst_n`` comes from spine registers of the top
that can read high before any reset has reached them. The flag and the
gating are simulation logic under ``ifndef SYNTHESIS``. Yosys's
``read_slang`` defines ``SYNTHESIS`` while Verilator and Icarus do not, so
the synthesized netlist does not change. Both testbenches hold their resets
asserted from time 0.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Assertion
     - Property
     - Where
   * - ``stall_holds_broadcast``
     - No residue is launched in a cycle in which tile *k*'s stall request
       was high four cycles before (one assertion a tile).
     - ``sxt_top``
   * - ``a_window_age``
     - A window read of word *w* happens while the newest word is at most
       *w* + 127, or the read is a discarded step past the data.
     - ``sxt_extend``
   * - ``a_window_port``
     - The window SRAM is never read and written at the same address in one
       cycle.
     - ``sxt_extend``
   * - ``a_profile_port``
     - The profile banks are never written while a read is issued.
     - ``sxt_extend``
   * - ``a_seed_slot``, ``a_record_fields``
     - Accepted seeds and emitted records carry a slot of at most 11, and a
       record's start does not pass its end.
     - ``sxt_extend``
   * - ``a_phase_drained``, ``a_best_range``
     - A phase ends only with no read or step in flight, and the best score
       of a busy unit is never negative.
     - ``sxt_extend``
   * - ``a_db_slot``
     - The database word's slot is the position modulo 12.
     - ``sxt_window_writer``
   * - ``no_overflow``, ``no_underflow``
     - A synchronous FIFO is never pushed full or popped empty.
     - ``sxt_fifo``
   * - ``write_when_full``
     - An asynchronous FIFO is never written with eight words held.
     - ``sxt_async_fifo``
   * - ``full_flag_safe``
     - An asynchronous FIFO's registered full flag is high whenever eight
       words are held.
     - ``sxt_async_fifo``
   * - ``no_full_write``
     - A group's flag FIFO is never written full.
     - ``sxt_group_merge``

Every assertion is live in every RTL bench run at both levels, and a firing
assertion fails the run. Gate simulation of the top keeps the tiles'
assertions, since the tile is simulated from its RTL there.

Sign-off checks on the benches
------------------------------

Sign-off runs every top bench run on the RTL and, as gate simulation, on the
synthesized and final netlists from three random starts and from all ones.
Coverage must reach 90% of lines and of branches over all runs. Of 30 mutants
drawn over all modules the benches must catch 26, and of 20 more in control
logic 14. The tile level is checked the same way with its own bench.

Coverage is in CI. Before RTL freeze it stood at 100% of lines at both
levels, and at 98.9% of branches in the tile and 99.4% in the top. The two
branches left at each level are the state-hold arms of ``sxt_extend``: the
unit's clock gate opens in the idle state only when a seed is accepted and
in the record state only when ``rec_ready`` is high, so with ``scan_en`` at
0 those arms never see a clock edge. They are not excluded. The three
``test_mode`` arms of the reset control were reached by starting the
``gaps`` run in test mode.

At ``ELEMENTS`` = 192 the benches pass sign-off's mutant check at both
levels. The tile's catch 29 of 30 and 20 of 20 (CI on commit af0e519); the
top's 27 of 30 and 19 of 20 (CI on commit 496903f, after the reset change
for review case R22 and the reset runs that hold records at the egress).
The stall relay changed the top's netlist and so its draw, which then caught
26 of 30 (CI dry run on b26428d). The new survivor 21 forced the enable of
one flag FIFO entry's clock gate to 1 (tile 2, group 8, entry 2), so that
the entry reloads the shared write data while it still holds a vector. The
``dense`` run did not leave a vector waiting in that entry. Its two drained
runs of eight A now do so in every entry of every group, and the run hangs
on this fault. With them the draw catches 27 of 30 and 19 of 20 (CI dry
run on 56fe031; the configuration bus's middle stage left the draw's
survivors as they were, CI's top function step on 2d6a1ab's sources), and the same fault placed on
each of the 384 flag FIFO entry gates in turn fails the ``dense`` run in
every case (87 with the old case). The survivors of the first draw were answered with the tile
runs ``guard`` and ``reset``, the top run ``positions`` and the ``busy``
checks of the extension bench. Five survivors remain. The first four change
nothing that a port shows:

- a seed FIFO entry's clock gate with its clock inverted (tile): the entry is
  written at the falling edge of the same cycle with stable data and read
  only once the count shows it;
- one bit of a seed FIFO's age-guard word stuck (top, tile 0, survivor 14):
  it moves one guard's trip by at most one word, inside the window, while
  the top's ingress FIFO and stall pipeline blur ``in_ready`` by about 100
  residues;
- the reset synchronizer's bypass forced on in functional mode (top,
  survivor 28): the core's release also waits for the fabric-ready
  handshake, which always comes later;
- a seed position stage that loses its reset (top, tile 0, survivor 94 of
  the control draw): a stale seed is extended at once with the reset
  threshold of 4095 and ends before any packet can reach the tile. The tile
  run ``reset`` catches this fault at the tile level.

The last came with the draw after the shift-enable copies changed the top's
netlist. It forces the core reset control's synchronized ingress-ready level
to 1 (survivor 11: the synchronizer's output stuck at 1). The same draw's
survivor 24, the term ``fabric_port_n && ingress_ready_sync`` stuck at 1, is
caught since the reset runs hold records at the egress. With survivor 11 the
core reset follows the fabric reset's synchronizer and the egress-ready
level alone. The egress side drops its ready level one fabric edge after
the ingress side and raises it one fabric edge later, and its level reaches
the reset control two core cycles after the ingress side's, since it is
synchronized at the east end and carried west by core registers. The core
reset therefore asserts and releases on the same edges with or without the
ingress term. A probe of 2,000 random reset sequences, with survivors 11 and
24 applied and compared with the unmutated design, saw no difference at any
port. It ran before the change for R22, when both sides dropped their levels
on the same edge, and was not repeated; it is not part of the benches.
Survivor 11 is a weakness of the bench as much as a redundancy of
the design: the ingress term guards the order of the two fabric sides, and
no test drives the sides' ready levels apart, which only a fault in the
fabric reset distribution could do. It is listed as a survivor, and the
design is unchanged.

Power and static IR drop are judged by sign-off on the final layouts and have
not been run. When the top's IR analysis first runs, the power that it gives
each ``sxt_tile`` instance is compared with the tile's own analysed power,
which must include its twelve SRAMs at 1.5 mW each (review R12). Until that
comparison is made, R12 stays open.

Project scripts
---------------

These cover what sign-off does not measure. Each prints one verdict line and
exits non-zero on a failure or when it cannot run, and each has a bad input
that it must reject.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - What it checks
     - Bad input
   * - ``scripts/check_latency.sh``
     - builds and runs the extension unit bench; fails on any latency or
       field mismatch, or if the bench cannot run
     - the bench's own mismatch test
   * - ``scripts/check_withdrawn_shape.sh``
     - no netlist of either level contains ``fakeram_256x128``; a missing
       netlist fails
     - ``tests/cases/withdrawn_shape_bad.v``
   * - ``scripts/check_floorplan.tcl``
     - placed or final tile and flow settings against the plan: 54% tile
       utilization, keep-outs, pin sides, macro orientation R0, stacked
       SRAMs at least four M4 pitches apart in whole pitches, routing
       layers, scan chains
     - ``tests/cases/floorplan_bad.tcl`` (a pin on the north edge, an SRAM
       mirrored, a scan link cut, a bank lowered onto the bank below it)
   * - ``scripts/check_scan_shift.sh``
     - shifts random bits through every chain of a level's netlist
       (Verilator, cells from their Liberty functions, the clock gate's own
       model) with the other clock stopped; each chain must show its
       expected length and inversion, and every scan flop must be on a
       chain. The expected split is derived from the count of scan flops as
       the stitch deals them, with one head register (``u_scan_head``) at
       the start of each of the top's core chains. The top's RTL bench does
       not see the head registers, since the tile's RTL leaves ``scan_in``
       unread and the chains exist only in the layout; this check is their
       test
     - ``tests/cases/scan_cut_si.sed``, ``scan_extra_inverter.sed``,
       ``scan_extra_stage.sed``
   * - ``scripts/check_reset_x.sh``
     - four-state simulation in Icarus of a level's elaborated RTL or of a
       netlist: after each reset, alone and together, ``in_ready`` and
       ``out_valid`` (top) and ``stall_req``, ``cfg_ack`` and ``rec_valid``
       (tile) are never unknown, and the level leaves reset
     - ``tests/cases/reset_x_bad_tile.v``
   * - ``scripts/check_stall_bound.sh``
     - runs every top bench run in a wrapper that measures, for every tile
       FIFO high-water mark and every age guard, the core cycles until the
       broadcast holds, and reports the skid FIFO's peak entry count; fails
       above seven (the bad case shows the source the stall 2 cycles late)
     - ``tests/cases/stall_bound_late.args``
   * - ``scripts/check_vt_share.tcl``
     - SLVT share of the logic cells (tie cells counted, taps and fillers
       not) of the tile, of the top's own cells and of the block
     - ``tests/cases/vt_share_bad.v``
   * - ``scripts/flat_timing.sh``
     - both final netlists linked, each tile's SPEF read by instance path,
       every loaded driver annotated, timed at SS and FF in both modes
       under the mode's case analysis; fails on a negative slack, on a
       register that no rising clock edge reaches, and on an unconstrained
       endpoint or an untimed register inside a tile
     - ``tests/cases/flat_tile_wrong_path.spef`` (a tile SPEF written for
       another instance path)
   * - ``scripts/check_views.py``
     - each level's hand-off LEF against the plan: pins on the sides of the
       port table and none on the long edges, signal pins up to the level's
       top routing layer, supply pins on their layers, every LEF pin a port
       of the level's netlist; any unparsed line fails
     - ``tests/cases/views_top_bad.sed`` (``in_valid`` moved to the north
       edge, ``out_data[0]`` on M8)
   * - ``scripts/clock_tree_report.sh``
     - insertion delay and skew of every clock over all registers and SRAMs
       of a level, the tiles' included at the top, and the skew between the
       top's west and east port registers
     - a missing SPEF

Icarus cannot read parts of the RTL (packed-array indexing in
``sxt_element_group``, selects indexed by genvars in ``sxt_tile``), so the
RTL form of the reset check simulates Yosys's elaboration of the sources,
written out as Verilog without assertions. Enables and resets are then
multiplexers, and unknowns spread as in gates. The scan check runs in
Verilator, which has two states and no delays, so it proves the chains'
connections and not their shift timing. The sign-off ``shift`` mode times
every shift hop, those of the registers behind clock gates included, because
it leaves ``scan_en`` free and the gates pass the clock.

Flat timing reads the mode files that sign-off reads, so in the shift mode
it holds ``test_mode`` alone and times ``scan_en`` to every SE pin, and the
clock gates pass the clock to their registers.

The port budgets count from the mean clock arrival at the top's registers,
as at sign-off, where each tile is a macro. The tiles' clock pins are
therefore disabled while the constraints are read, and the gated registers
count in the shift mode too. Chosen over every register of the flat design,
the reference lay 22.6 ps late, and without the gated registers in shift it
lay on a reset register, and the run read hold misses on ``scan_out`` and
``in_data`` that the budgets do not hold (run r24's build). With the
reference as at sign-off, the same build shows two real hold misses at FF
that the tile's view hides, ``scan_in[2]`` and ``scan_in[1]`` into tile 0's
first scan registers at -11.3 ps and -3.3 ps. The view gives those inputs
one hold value, so the top's ECO round keeps 25 ps of hold at the tiles'
inputs. On run r28's build the four runs read hold at +0.6 ps or more, and
setup at -69.7 ps on the broadcast into tile 7 where sign-off read -9.0 ps
on the view. The cause was found in the view, not in the derate: the timing
model took the early data path into each input's setup value and the late
one into its hold value, and found both with no transition at the pin.
Since 54656e2 the abstract writes each value again from the input's own
worst path (integration notes, Hand-off views); r29 gives the figures.

In both modes the script counts the registers that no rising clock edge
reaches, which fail anywhere, and the clocked registers with no checked
input, which fail inside a tile. An input pin that only a ``set_max_delay``
times, such as a raw reset into its synchronizer, is listed with its slack.
The top's own unconstrained endpoints are left to the top's sign-off.

Where each runs
---------------

.. list-table::
   :header-rows: 1

   * - Where
     - What
   * - CI, every landing
     - ``signoff run`` with ``--only lock,design,bench`` at both levels, with
       mutants and coverage; the flow
       through global placement of the tile; ``signoff run --early`` on
       every level (the placed tile, the top's synthesized netlist); the
       floorplan and scan target check; ``scripts/check_latency.sh``;
       ``scripts/check_withdrawn_shape.sh`` on a netlist case that holds the
       shape, which must fail, and on the synthesized netlists
   * - ``make signoff``
     - every level rebuilt from a clean checkout to GDS; the full
       ``signoff run`` on the tile, then the top; every project script above
       on the final netlists and databases
