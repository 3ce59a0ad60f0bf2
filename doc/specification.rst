Zumaia-MF specification
=======================

Zumaia-MF finds long-range matches for one compression pipeline of a backup data-reduction accelerator. It computes a
minhash sketch of every 8 KiB superblock, compares it with the sketches of the last 128 superblocks, and requests the
8 KiB region of the stored stream that followed the most similar one by two superblocks. While the superblock after next
streams in, a hash table built over that region finds byte-exact matches, which leave the block as records. The
accelerator carries four such blocks. The block is implemented flat on ASAP7 with the metal stack cut to M1 to M7, at
1.1 GHz.

What is seen at the ports and registers is specified in the interface document, which this document does not repeat.

Throughput and sizing
---------------------

The input moves 8 bytes a cycle, so a superblock takes 1,024 cycles (0.93 us) and the block sustains 8.8 GB/s. The sketch
width ``SKETCH_K`` sets the size of the sketch unit, the store row and the selector at about 2,000 cells a component, and
does not change throughput. It is accepted from 6 to 12.

The plan put ``SKETCH_K`` at 8. A first mapping of the RTL at 8 gave 76,187 cells against the estimate of 50,000, and since
each component costs about 2,000 cells, 6, the accepted value nearest the estimate, was chosen (run 01). At 6 the
synthesised netlist has about 85,000 cells (84,792 in run 12), which is the corrected planned size.

.. list-table:: Sizing parameter
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - ``SKETCH_K``
     - 6
     - the accepted value nearest the estimated size, since the first synthesis at 8 gave 76,187 cells

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Ingest
     - ``zm_ingest``
     - input register, frame rules, sequence numbers, the drop after a main reset
   * - Fingerprint
     - ``zm_fingerprint``, ``zm_shingle_hash``
     - eight lanes of the shingle hash and the anchor rule
   * - Sketch
     - ``zm_sketch``
     - ``SKETCH_K`` salted minimum trees over eight lanes and a running minimum over the superblock
   * - Store and selector
     - ``zm_selector``, ``zm_store_ram``
     - 128 rows in two ``fakeram7_64x256``, row writes, the scan and the choice
   * - Prefetch
     - ``zm_prefetch``
     - request port, id counter, outstanding transfers, region intake and readiness
   * - Region hash and builder
     - ``zm_region_hash``, ``zm_builder``
     - sixteen hash lanes over the region, one insert queue and engine for each bank position, shared by tables A and B
   * - Hash tables
     - ``zm_hash_table``, ``zm_table_ram``
     - tables A and B, two ``fakeram_256x64`` banks each, written flags, the probe lookup
   * - Region buffers
     - ``zm_region_buffer``, ``zm_region_ram``
     - buffers A and B, two ``fakeram_256x128`` each, read together as 256 bits
   * - Probe
     - ``zm_probe``
     - one probe per bank per beat, tag compare and hit select in the macro's read cycle
   * - Verify
     - ``zm_verify``
     - shingle check and forward extension against 256-bit region reads
   * - Record output
     - ``zm_record_out``
     - headers, match records and the record FIFO
   * - Control
     - ``zm_apb_regs``, ``zm_control``, ``zm_counters``
     - APB registers, enable, capture and idle, counters and their snapshot
   * - Wrappers
     - ``zm_reset_sync``, ``zm_sync``, ``zm_clock_gate``
     - reset synchronisers, two-flop synchronisers, the clock gate cell

Pipeline
--------

The ingest registers every beat and passes it to the fingerprint, which hashes the eight shingles that end in the beat.
The shingles of a beat need the previous beat's last seven bytes, which the fingerprint keeps within a superblock. The
CRC network is about six levels of XOR gates, and the lanes are registered before and after it.

The sketch unit takes the eight lane hashes of a beat. For each component it forms ``h XOR SALT[k]`` and reduces the eight
values to one in a tree of 32-bit comparisons, one level a stage, then folds the result into the superblock's running
minimum. The sketch is final a few cycles after the last beat.

The probe takes the anchors of a beat, picks the lowest anchor per bank, and addresses the bank of the superblock's table.
The macro's read data goes straight to the tag comparators and the way select, and the result is registered at the end of
the read cycle. The result is therefore known at most five cycles after the beat was accepted.

The verify works on a delayed copy of the input stream. The delay line is long enough that every hit is known before the
verify's address stage reaches the beat where the hit's shingle starts. The address stage reads the 32 bytes of the region
that hold the eight bytes to compare, the read data is registered, and the compare stage aligns it, compares the beat's
bytes and finds the first difference. The pipeline moves one step for each accepted input beat, and once a cycle while the
last beat of a superblock is still inside it, so that its decisions depend on byte positions only and never on input gaps
or record back-pressure. An attempt ends in the compare stage, and the address stage learns it one step later, which is
why a new attempt can start no earlier than four beats after the previous one ended.

Superblock schedule
-------------------

.. list-table::
   :header-rows: 1

   * - Cycle after the last beat of N
     - Event
   * - about 6
     - the sketch of N is final
   * - 6 to about 80
     - the selector reads the 64 addresses of both store macros and chooses a row
   * - about 80
     - ``m_pf_valid`` for the region of N+2
   * - 80 + L to 80 + L + 512
     - the region returns into the buffer of N+2's parity, L being the DMA latency, and the builder inserts its anchors
   * - 1,025 at the earliest
     - N+2 begins, and uses its region only if all of it has arrived and the inserts are done

The insert queues drain within a few cycles of the region's last beat, so a DMA latency of up to about 400 cycles keeps
full fine matching at one superblock per 1,024 cycles.

Region N+2 shares its buffer and table with superblock N. The request for N+2 is therefore raised only after N has
verified its last hit. Without that rule, record back-pressure that holds N's verify could let N+2's region overwrite the
bytes that N still compares against.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Words x bits
     - Size (um)
     - Use
   * - ``fakeram7_64x256``
     - 2
     - 64 x 256
     - 33.25 x 46.80
     - sketch store, rows 0 to 63 and 64 to 127
   * - ``fakeram_256x128``
     - 4
     - 256 x 128
     - 16.72 x 84.00
     - region buffers A and B, two macros each
   * - ``fakeram_256x64``
     - 4
     - 256 x 64
     - 16.72 x 42.00
     - hash tables A and B, two banks each

The macros total 11,539 um\ :sup:`2`. Each has one read-write port, no write mask, a clock-to-output of 218 ps and a setup
time of 50 ps at every corner, and every pin on its west edge on M4. Each sits behind a wrapper that also gates its clock
with its chip enable. The project's own behavioural models in ``tb/models`` overwrite on a write, where the kit's models OR
the new word into the old one, and replace the empty stub of ``fakeram7_64x256``.

A region beat ``b`` is written into macro ``b mod 2`` of its buffer at address ``b/2``. Reading both macros of a buffer at
the same or adjacent addresses gives 32 consecutive bytes starting at any multiple of 16, which holds any eight-byte window.

The hash tables' written flags (512 a table) and the sketch store's valid flags (128) are flip-flops. The written flags are
cleared in one cycle when a table is handed to the builder, and at reset, so stale entries of an older region never hit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.909 ns
     - every unit but the APB registers
   * - ``pclk``
     - 10 ns
     - APB registers and the APB side of the crossings

The clocks are asynchronous. The crossings are the enable and the counter request (APB to main, two-flop synchronisers),
the idle, running and in-reset status and the counter acknowledge (main to APB, two-flop synchronisers), the configuration
registers (written only while the block is disabled and idle, cleared by an APB reset one ``pclk`` cycle after the
enable, and captured only at a start on the synchronised enable), and the counter snapshot (held in the main domain and
read only after the synchronised acknowledge).

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``zm_clock_gate``, with the test enable tied to ``scan_en``. They gate the
sketch unit, the selector, the builder, the verify and each macro. From release 1.2, synthesis also gates every group of
eight or more registers that share an enable (107 gates on the frozen RTL), and these gates take ``scan_en`` as test
enable too. A gate that would sit behind a unit's gate is moved to the port clock after the floorplan
(``flow/clock_gate_merge.tcl``), with the AND of its own enable and the unit gate's as its enable, so that no register
is behind two gates. Both forms latch their enables while the clock is low and pass the clock while ``scan_en`` is high,
so the gated clocks are the same. With them, 7,680 of the 12,147 flip-flops are behind a gate (run 24).

Each reset pin enters a two-flop synchroniser (``zm_reset_sync``) on its own domain's clock, and the synchroniser's second
stage is the domain reset. Assertion and release both pass through it, so the domain reset is a register output and
reaches every flip-flop of the domain on a clock edge, as an ordinary timed path. Everything behind the synchronisers
resets synchronously, because the ASAP7 scan flip-flops have no asynchronous reset. The handshakes that must be low in
reset (``m_pf_valid``, ``s_reg_tready``, ``s_data_tready``, ``apb_pready``) are gated with the domain reset register, never
with the pin. The only untimed paths from the reset pins end at the synchronisers' first stages, which sample them
asynchronously. In test mode the synchronisers pass the reset pin through, so that scan controls the reset. When each
domain enters and leaves reset, and the minimum lengths, are given in the interface document.

Test
----

Every flip-flop is on one of 16 scan chains in shift mode, 15 clocked by ``clk`` and one by ``pclk``, so that no chain
crosses a clock domain and none needs a lockup latch. No chain ends on a synchroniser's first stage. Shift mode runs both
clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

The flip-flops are swapped for their scan twins after the floorplan, and ``flow/scan_stitch.tcl`` stitches the chains once
global placement has given the cells their places. The ``clk`` flops are cut by x into 15 stripes of equal count, and each
chain climbs the west half of its stripe and returns on the east half, row bin by row bin, so that both of its ends lie on
the south edge beside the scan ports. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, each port behind a buffer.
Each ``SDFH`` flop has only an inverting output, so a chain inverts once a flop.

From release 1.2, each chain is stitched again once the clock tree is built (``flow/scan_restitch.tcl``). It keeps its
flops, which are taken in groups by the leaf net that clocks them, the groups in the order placement gave their first
flops. Neighbours on a chain then mostly share their whole clock path, and a shift between them carries no skew.
Buffers that repair had put on the old scan paths are removed at global routing (``flow/remove_idle_buffers.tcl``).

Clock tree
----------

The tree is built by the flow's tree builder with the project's settings: leaf clusters of at most 30 sinks within 40 um (20 within 30 up to release 1.1),
``BUFx4``, ``BUFx8`` and ``BUFx12f`` buffers, and clock wires estimated on M5 (19 ohm/um) rather than the platform's
51 ohm/um. Up to release 1.1, the builder puts the 14 clock gates on a tree of their own and builds a tree under each gated clock, then
balances the ungated registers against the gated ones with delay buffers. The gated branches are clocked earlier at the
gate, by the depth of their own trees, which takes that time from the enable paths into the gates. The SRAM wrappers'
gates drive the macro clock pin alone, a net that the builder leaves unbuffered, so they are sized to ``ICGx4``. From release 1.2 the builder takes 120 gates at the root and builds a tree under each;
``CLOCK_TRUNK = 1`` puts an H-tree trunk of the project's own (``flow/clock_trunk.tcl``) in front of them instead, with
eight taps that each drive their region's gates directly and its ungated registers through a builder's tree.
From release 1.2 the builder also hangs no dummy loads on light leaves (``CTS_DUMMY_LOAD = 0``): run 24's tree had 393,
each clocked every cycle and driving nothing. A register, clock gate or macro that the builder leaves more than 50 um
from its leaf buffer moves to the nearest leaf of the same tree within that distance, or else gets a buffer of its own
(``flow/clock_outliers.tcl``); run 24 left one APB register 74 um from its leaf, and run 25 four selector registers about
50 um from a leaf under their gate, each over the clock-pin slew limit at TT. The builder pads the gated
branches against the ungated leaves coarsely, so a gate's port registers can arrive far from the others. A gate whose port
registers' mean arrival lies more than 30 ps from that of all port registers takes its clock from the ungated tree net,
within 60 um, that leaves them about 28 ps from the mean on the same side (``flow/port_balance.tcl``). They are not moved
to the mean, because the gate's enable path loses what its clock gains. The step runs in the ECO stage, where the arrivals
are extracted; at the tree stage (``PORT_BALANCE = 1``, off) the placement estimate misjudged the moves. The ECO's second
round then gives each port register still more than 38 ps early a ``BUFx2`` in front of its clock pin, until it is within
28 ps. Sign-off counts the registers on the scan ports among the port registers, and the heads of some chains lie early
within gates that are otherwise balanced.

After the tree the constraints are read again, so that the port budgets count from the mean clock arrival, and timing is
repaired at SS and FF with ``scan_en`` free and ``test_mode`` low. ``flow/clock_report.tcl`` reports the insertion delay,
skew and clock-pin slew at the registers, the port registers and the SRAM clock pins, one corner a session.

Synthesis
---------

Yosys reads the RTL with its SystemVerilog front end and maps it to RVT cells alone, leaving LVT and SLVT to timing repair.
Clock gates are inferred just before flip-flop mapping (``flow/synth_gated.tcl`` runs the flow's synthesis script with
``flow/clock_gating.tcl`` inserted there), for groups of at least eight registers. An ``ICGx1`` costs about 1.3
flip-flops' clock-pin energy each cycle, which eight registers repay when idle a sixth of the time.
The kit's adder map is not used, so adders take Yosys's carry-lookahead form. Register arrays are mapped to flip-flops word
by word before synthesis (``flow/synth_memories.tcl``), so that every flip-flop keeps its array element's name, such as
``u_probe.wait_valid[1][0]``. Left to the synthesis script, the memory passes first join an array's words into one
register and the flip-flops are then named by a flattened index, which the sign-off comparison with the RTL could not pair
(run 10). With the word-by-word mapping the synthesised area is 0.6% larger (run 11).

RTL freeze
----------

The RTL was frozen at commit e6707cc, from which runs 09 to 13 were built. A later change to ``rtl/`` needs a reason from
a report, a review or a failing test. The outline was fixed at the freeze, at the size that run 11's netlist gave (see
Floorplan), and no longer follows the synthesised area.

Two changes have been made since the freeze. The first is in commit a784e49. The reset synchronisers cleared both stages asynchronously,
so a reset pin falling at any point of a cycle changed the D inputs of every synchronous-reset flip-flop, and the two
prefetch handshakes, inside their setup window. With ``m_pf_valid`` and ``m_pf_ready`` high, a main reset 50 ps before a
clock edge could let the DMA engine take request ``n`` while the id counter, which survives a main reset, did not count it,
so a later request reused an id (second review, case 5). Assertion now passes through the synchroniser as release does
(see Clocks and resets). The change adds no cell but turns the four asynchronous-reset flip-flops into scan flip-flops.

The second, in commit aff990c, mends three faults that bench runs showed on the frozen RTL (``stale_transfer``,
``idle_drain`` and ``config_capture``, which fail on it). The prefetch unit's outstanding flags are cleared only where its
id counter is, at a reset of both domains, so that a transfer requested before a main reset keeps its id from new
requests until it has been drained. A flag holds the region side busy from a transfer's first beat to its ``tlast``, so
the block is not idle while a drained transfer arrives. An APB reset clears the configuration registers one ``pclk``
cycle after ``CTRL.enable``, so that a start on an enable that the main domain has not yet seen fall captures a
configuration that is not changing. The changes add two flip-flops. Run 26 lays them out, and run 28, which changes only
the ECO and is built in one pass from a clean checkout, signs them off.

Floorplan
---------

The core is a rectangle of 1.6 to 1, with data flowing from west to east, sized for 56% utilisation of standard cells and
macros over the core area. It was sized at RTL freeze from run 11's synthesised netlist, counting the growth of every
flip-flop to its scan twin, and snapped to sites (0.054 um) and rows (0.270 um), which gave the figures below. The die and
core are now fixed in the flow settings (``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``), and ``make check-place``
checks them and reports the utilisation of each run's netlist in them. The figures were printed by the sizing step for
run 11's netlist, rebuilt from commit 101c02f, whose RTL and synthesis are run 11's.

.. list-table:: Outline, fixed at RTL freeze
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after synthesis
     - 11,105.0 um\ :sup:`2`
   * - growth of the scan swap
     - 885.2 um\ :sup:`2`
   * - macros
     - 11,539.1 um\ :sup:`2`
   * - core
     - 259.254 x 162.000 um (aspect 1.600, utilisation 56.02%, and 56.05% measured at the floorplan of run 11)
   * - die
     - 263.574 x 166.320 um (43,838 um\ :sup:`2`), with a core margin of 2.16 um

The macros are placed by ``flow/macro_place.tcl``, which finds each one by its master and its instance path.

.. list-table:: Macro placement (run 11, lower left corner in um)
   :header-rows: 1

   * - Macros
     - Orientation
     - Place
   * - sketch store, rows 0 to 63 and 64 to 127
     - MY (pins east)
     - stacked in the south-west corner, (2.160, 2.160) and (2.160, 51.120)
   * - hash table A, banks 0 and 1
     - MY
     - stacked at x = 112.944, y = 122.160 and 78.000
   * - hash table B, banks 0 and 1
     - R0
     - stacked at x = 145.680
   * - region buffer A, even and odd halves
     - MY, R0
     - x = 162.432 and 195.168, y = 80.160
   * - region buffer B, even and odd halves
     - MY, R0
     - x = 211.920 and 244.656, y = 80.160

Every pin of these macros is on its west edge, so each pair has its west macro mirrored and the two pin edges face a 16 um
channel between them. The plan's band of eight macros in about 150 um holds only when the two 42 um banks of each table are
stacked into one column: the band then has six columns in three facing pairs, each 16.72 + 16 + 16.72 um wide, which
is 148.3 um from x = 112.9 um to the east edge of the core. The two macros of a stacked column stand 2.16 um apart:
abutting, as in run 10, a wire on a pin at the edge of one came within spacing of the other's obstruction. The band is
84 um tall (the table column reaches 2.16 um below it), so the south band below it is 77.7 um
tall rather than the 56 um of the first estimate, because the core grew with the cell count. The region return pins lie on
the north edge above the band, the prefetch pins on the north edge above the west region, the input pins on the west edge,
the record pins on the east edge, and the APB, scan, clock and reset pins on the south edge. ``s_reg_tready`` lies above
the channel between the two hash table columns rather than with the other region return pins over the macros.

The cell that drives each output port is moved beside its pin before legalisation (``flow/port_buffers.tcl``), so that
the wire between the block's last cell and each output pin is short. A timing model takes the port wire as a load at its
driver, without the wire's resistance into the load outside. In run 14, whose prefetch output drivers stood about 90 um
from their pins, the models' clock to output came out up to 19 ps early at FF.

Power grid
----------

M1 and M2 carry the standard cell rails at the 0.54 um row pitch. M5 straps (0.12 um pairs every 5.4 um) run vertically over
the core and the macros and pick up the macros' M4 supply pins. M6 straps (0.288 um pairs every 6.4 um) run horizontally and
M7 straps (0.544 um pairs every 9.984 um) vertically, which leaves both layers for the wide buses between the macros and the
logic. Four M7 pitches make the 39.9 um lattice on which the chip's supply lands on the M7 straps, which are the block's
supply pins. The static drop must stay within 3% of the supply on each rail, counting each SRAM at its Liberty's power plus
2 mW. Run 10 gave 2.24% (15.7 mV) at sign-off, fed at the lattice.


Timing
------

The block is timed at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% on-chip variation, setup uncertainty of 3% of
each period and hold uncertainty of 8 ps. RVT is the main threshold, and LVT and SLVT are allowed with SLVT on at most 25%
of the cells. The port budgets are in the interface document.

The wide compares between macros are the paths that set the clock. Each minimum tree is pipelined one comparison level a
stage, and the selector and the verify register the macro outputs before comparing. The probe cannot, because its compare
falls in the macro's read cycle, so its comparators are placed at the hash tables' pin edges. The builder's
read-modify-write takes a bank's read data to the same bank's write data in one cycle and is placed there too.

Repair
------

The flow repairs timing at SS and FF with margins of 10 ps for setup and 15 ps for hold, and slew and capacitance with a
20% margin on the limits. Hold is repaired after setup, with the kit's delay cells (HB1xp67 to HB4xp67) allowed as hold
buffers (``flow/hold_delay_cells.tcl``); the platform's list of barred cells keeps them out of every other repair. Until
release 1.1 the hold margin was 25 ps, set from run 10, where sign-off read about 12 ps of hold less than the flow's last
repair; on run 24 that gap was about 1 ps, and the last misses are now mended on the routed database. Its repair in placement, after the tree and after global routing also limits fanout to 32
(``flow/fanout.tcl``), a limit of the flow's alone: neither the kit's cells nor the sign-off constraints give one. Without
it, one net of 81 loads in hash table B was estimated at 98 ps of slew in placement and extracted at 322 ps at SS after
routing, over the 320 ps limit (run 11); with it, the worst slew after routing is 270.6 ps at SS (run 12).

The ECO stage (``flow/eco_repair.tcl``) repairs slew and capacitance on the routed database against the sign-off limits
with a 10% margin, without the flow's fanout limit. It then repairs setup at SS to a margin of 18 ps and hold at FF to
16 ps on the extracted wires, the margins that release 1.2 asks of sign-off (+16.5 and +13.7 ps) with about 1.5 ps more
for the gap between the flow's timing and sign-off's; only moves that add or resize cells are allowed. Before this repair
it balances the port registers' clock (see Clock tree) and swaps ``XNOR2`` and ``XOR2`` cells of drive x1 and x2 to their
xp5 versions where the setup slack through the cell stays over 40 ps and its slew at SS under 120 ps
(``flow/power_downsize.tcl``). The platform keeps xp cells out of synthesis and repair for their pin access. The xp5
versions are narrower and have about a third of the input capacitance, so on the workload they take about a third less
power; every swapped cell keeps its place, and its nets are routed again. Threshold recovery
(``flow/power_recovery.tcl``) follows the repair. The timer drops a reconnected net's extracted parasitics, so the first
round times the moved gates' clocks without their new wires. A second round (``RUN_eco2``) therefore repairs again on the
first round's extracted wires, with the gate moves and the downsizing off. With nothing to repair it passes the database on unchanged, as on run
12. Otherwise only new and resized cells are placed and the nets around them are routed again; where the router stops on a
pin without an access point, every net is routed again from the global route's guides, which took 56 minutes with 6
threads and left no marker on run 11.
