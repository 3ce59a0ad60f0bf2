Zumaia-MF interface
===================

Zumaia-MF is one long-range match finder of a backup data-reduction accelerator. It takes 8 KiB superblocks on a 64-bit
stream, requests one 8 KiB region of the stored stream per superblock, and sends match records on a second 64-bit stream.
This document states what is seen at the ports and registers. It is complete enough to verify the block from, and the
reference model in ``model/`` implements it.

Clocks and ports
----------------

The main clock ``clk`` runs at 1.1 GHz (period 0.909 ns). The APB clock ``pclk`` runs at 100 MHz and is asynchronous to
``clk``. Every port except the APB port and ``presetn`` is sampled or launched by ``clk``. Bytes are little-endian on every
data bus: byte ``j`` of a beat is ``tdata[8j+7:8j]`` and precedes byte ``j+1`` in the stream.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock, main reset (active low)
   * - ``pclk``, ``presetn``
     - in
     - 1
     - APB clock, APB reset (active low)
   * - ``s_data_tdata``
     - in
     - 64
     - superblock bytes, eight a beat
   * - ``s_data_tvalid``, ``s_data_tready``
     - in, out
     - 1
     - input handshake
   * - ``s_data_tlast``
     - in
     - 1
     - last beat of the superblock
   * - ``s_data_tuser``
     - in
     - 48
     - byte address of the superblock in the stored stream, sampled on its first beat
   * - ``m_rec_tdata``
     - out
     - 64
     - header and match records
   * - ``m_rec_tvalid``, ``m_rec_tready``
     - out, in
     - 1
     - record handshake
   * - ``m_rec_tlast``
     - out
     - 1
     - last record of a superblock's record frame
   * - ``m_pf_valid``, ``m_pf_ready``
     - out, in
     - 1
     - prefetch request handshake
   * - ``m_pf_addr``
     - out
     - 48
     - byte address of the requested 8 KiB region
   * - ``m_pf_id``
     - out
     - 2
     - request identifier, echoed on ``s_reg_tid``
   * - ``s_reg_tdata``
     - in
     - 128
     - region bytes, sixteen a beat
   * - ``s_reg_tvalid``, ``s_reg_tready``
     - in, out
     - 1
     - region handshake
   * - ``s_reg_tlast``
     - in
     - 1
     - last beat of a region transfer
   * - ``s_reg_tid``
     - in
     - 2
     - identifier of the request that the transfer answers
   * - ``apb_paddr``
     - in
     - 12
     - byte address, word aligned
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB completion and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode (both 0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains, 15 in ``clk`` and chain 15 in ``pclk``

All AXI4-Stream and valid/ready ports follow the usual rules. A valid, once asserted, stays asserted with stable payload
until the transfer or until a main reset withdraws it. ``s_data_tready``, ``s_reg_tready``, ``m_rec_tvalid`` and
``m_pf_valid`` are low while the main domain is in reset (see Resets for the edges at which this starts).

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's port registers. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
outputs see 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - ``s_data_``
     - ``clk``
     - 360 ps
     - 360 ps
   * - ``m_rec_``
     - ``clk``
     - 360 ps
     - 360 ps
   * - ``m_pf_``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``s_reg_``
     - ``clk``
     - 410 ps
     - 410 ps
   * - ``apb_``
     - ``pclk``
     - 4 ns
     - 4 ns

Input stream
------------

A superblock is the frame between one ``s_data_tlast`` and the next, at most 1,024 beats long. The superblock keeps the
first 1,024 beats of its frame, and any further beats up to and including ``tlast`` are accepted and dropped. Every input
frame is given a 12-bit sequence number, counting from 0 after a main reset. Superblocks of even sequence number use region
buffer A and hash table A, odd ones B.

``s_data_tready`` is low only in reset, while the block is stopped (disabled at a frame boundary, or after a main reset
until it has started again), and while the record path has no room for what the block could still produce. The block
never waits for a region or for the selector, so a stream of full superblocks with ``tvalid`` always high and a sink that
is always ready moves one beat a cycle. After a frame shorter than 14 beats, the input can stall for up to 15 cycles at a
time, within 16 cycles of that frame's last beat, while the record path makes room for the headers.

Hash and anchors
----------------

Position ``i`` of a superblock (byte offset 0 to 8,191) has a shingle when ``i >= 7``, made of bytes ``i-7`` to ``i``. A
shingle never spans two superblocks or the ends of a region. The shingle hash ``h`` is the reflected CRC-32C of the eight
bytes, oldest byte first, with a start value of 0 and no final inversion. It is linear over GF(2), and the hash of eight
zero bytes is 0. Two check values follow.

.. list-table::
   :header-rows: 1

   * - Bytes, oldest first
     - ``h``
   * - ``00 01 02 03 04 05 06 07``
     - ``0x06040eb1``
   * - ``31 32 33 34 35 36 37 38`` ("12345678")
     - ``0xecaf3210``

The hash bits have fixed uses: bank ``h[0]``, row ``h[8:1]``, tag ``h[26:9]``. Position ``i`` is an anchor when
``h[31:27] & ANCHOR_MASK`` is zero and, for ``i > 7``, ``h`` differs from the hash of position ``i-1``. The second rule keeps
a run of one byte value, whose shingles all hash alike, from anchoring at every byte. Region positions ``j`` follow the same
rules within their region.

Sketch and selection
--------------------

The sketch of a superblock has ``SKETCH_K`` components (6 in this build, see the specification's Throughput and sizing
section). Component ``k`` is the low 16 bits of the smallest
value of ``h XOR SALT[k]`` over the superblock's positions with a shingle, compared as unsigned 32-bit numbers.

The sketch store holds 128 rows. Row ``N`` holds the sketch of superblock ``N`` and the ``tuser`` address of superblock
``N+2``. It is written once the scan of ``N+1`` has ended and the first beat of ``N+2`` has given its address. Rows are
written in order into a circular store, and the age of a row is the number of rows written after it. The valid flags of
all rows are cleared at a main reset and at each configuration capture, and a row write still pending then is discarded.

When the last beat of superblock ``X`` has been hashed, the selector scans the store, unless it is still busy with the
previous superblock. The similarity of a row is the number of components equal to those of ``X``. Of the valid rows whose
age is at least ``MIN_AGE``, the one with the highest similarity at or above ``THRESHOLD`` is chosen, and the newest of
those on a tie. The scan of ``X`` sees the rows of every stored superblock up to ``X-2``. A sketch that finds the selector
busy is neither scanned nor stored, and is counted in ``SKETCHES_SKIPPED``. That happens when its last beat comes fewer than
80 cycles after the last beat of the last superblock that was scanned, or fewer than 78 when that scan chose no row.

Prefetch requests
-----------------

A chosen row gives a request for the region at the row's stored address, for superblock ``X+2``. When nothing holds it
back, ``m_pf_valid`` rises right after the 82nd rising edge of ``clk`` after the edge that accepted the last beat of ``X``
(its ``tlast`` beat, or its 1,024th beat in a longer frame), so the DMA engine first samples it high at the 83rd edge. The
sketch is final 6 cycles after that beat, the scan starts 2 cycles later and reads the 128 rows in 64 cycles, the compare,
the row fetch and the address load take 8 more, and the request is raised 2 cycles after the selection. The request rises
in exactly that cycle when the last beat of ``X`` comes at least 128 cycles after that of the previous frame, no earlier
request is waiting on ``m_pf_valid``, fewer than two transfers are outstanding, the next id is not that of an outstanding
transfer and ``X`` has verified its last hit, which it does within 15 cycles of its last beat. Otherwise it rises later,
never earlier. ``m_pf_id`` counts the accepted requests modulo 4. Requests are held back in four cases:

- two requests are outstanding (accepted and not yet ended by the ``tlast`` of their transfer),
- its id is still that of an outstanding transfer,
- superblock ``X``, which shares region buffer and hash table with ``X+2``, still has hits to verify or records to queue,
  because the new region would overwrite the one that ``X`` is still comparing against,
- ``m_pf_ready`` is low.

A request that is not yet raised is replaced by a newer one, and dropped when its superblock begins first. A request whose
superblock has begun before its selection ends is dropped when the selection ends. Each of these is counted in
``PREFETCHES_CANCELLED``. Once raised, a request stays until accepted.

Minimum age of requested data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``MIN_AGE`` = 0 the newest row, ``X-2``, may be chosen, and its address is that of ``X`` itself. The request then
reads the 8 KiB from the start of ``X`` about 80 cycles (73 ns) after the last byte of ``X`` entered the block, and a region
that starts in a superblock shorter than 8 KiB also covers the superblock that is streaming in. The block cannot see when
the stored stream holds those bytes. The accelerator must therefore either make every accepted superblock readable by the
DMA engine before the next request can reach it, or set ``MIN_AGE`` so that a requested region lies in data old enough to
be stored. A region that starts at superblock ``X - MIN_AGE`` ends in data at least ``MIN_AGE - 1`` superblocks old when
superblocks are full size. With shorter superblocks, ``MIN_AGE`` must cover the number of superblocks that 8 KiB spans.

Region return
-------------

A region is 8,192 bytes starting at ``m_pf_addr``, returned in 512 beats with ``s_reg_tlast`` on the last and
``s_reg_tid`` equal to the request's ``m_pf_id``. Transfers are not interleaved. ``s_reg_tready`` is high whenever the
main domain is out of reset, except at E2 of a main release: it rises right after E2, so the first region beat is taken
at E3. A beat is written into the buffer of its superblock's parity and hashed into that parity's hash table when its id
is outstanding and its superblock has not begun. Any other beat is drained without effect and counted in
``REGION_BEATS_DRAINED``. That covers an unknown id, a transfer whose superblock has already begun, beats past the 512th,
and a transfer that was outstanding across a main reset. ``s_reg_tlast`` ends a transfer and frees its id.

Superblock ``T`` uses its region only when, at ``T``'s first beat, all 512 beats have arrived with ``tlast`` on the last
and the hash table inserts are complete. Full fine matching therefore needs a DMA latency of at most about 400 cycles at
one superblock per 1,024 cycles.

Hash table
~~~~~~~~~~

Each table has two banks of 256 rows, and a row holds two 32-bit entries, newest first. An entry is ``{valid, tag[17:0],
offset[12:0]}`` with the valid bit at bit 31 and the region offset of the shingle start (``j-7``) in bits 12 to 0. Bank
``b`` of both tables shares one eight-entry queue. Each bank takes up to two anchors of a region beat into that queue,
lowest positions first, and inserts one entry at a time. An insert into a row not yet written since the table was handed
over is a single write of ``{0, entry}``. An insert into a written row reads the row and writes it back the next cycle,
as ``{way1, entry}`` when way 0 is valid with an equal tag and as ``{way0, entry}`` otherwise. Anchors that find the
queue full, and any beyond the first two of a beat, are dropped and counted in ``INSERTS_DROPPED``. An entry whose
superblock has begun, or whose table has been handed to a newer region, is discarded at the head, one a cycle, and
counted in ``INSERTS_DROPPED``. When a superblock begins before its region's inserts are done, how many of them were
made, and which anchors of a region behind it find the shared queue full, is free.

For random region data at the default mask, with one region beat a cycle, a region has about 1,025 anchors. About 316 are
dropped, 709 are inserted, and 595 entries remain in the table, which is 58% of the anchors and of the 1,024 entries
(``python3 model/zumaia_model.py --occupancy``, 16 random regions).

Probes, verify and records
--------------------------

Within a superblock that uses a region, each bank takes at most one probe per input beat, from the lowest anchor of the
beat that falls in that bank. The other anchors are counted in ``PROBES_DROPPED``. A probe of an unwritten row misses.
Otherwise it hits on way 0 and then way 1 when the entry is valid and its tag equals ``h[26:9]``. The probe result is known
at most five cycles after the input beat was accepted.

A hit gives an input shingle start ``s = i - 7`` and a region start ``r`` from the entry. Hits are taken in input order,
and one match is extended at a time. With ``end_beat`` the beat of the byte that ended the previous attempt in the same
superblock, a hit whose start beat ``floor(s/8)`` is less than ``end_beat + 4`` is dropped and counted in
``HITS_DROPPED``. Otherwise the match length ``L`` is the number of equal bytes from ``s`` and ``r`` onwards, up to the end
of the superblock and the end of the region, and ``end_beat`` becomes ``floor((s+L)/8)``. When ``L`` is less than 8 the hit
was a tag collision and is counted in ``SHINGLE_MISMATCHES``. When ``L`` is at least ``MIN_MATCH`` (and 8), a match record
is sent. Records of a superblock are therefore in increasing and non-overlapping input order. A match that begins within four beats of the end of another is found late or not at all.

Record frame
~~~~~~~~~~~~

Every input frame gives exactly one record frame: a header, then the superblock's match records, with ``m_rec_tlast`` on
the last record of the frame, which is the header when there are no matches.

.. list-table:: Header record
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1 (header)
   * - 62
     - the frame is the first after a main reset (always with bit 60)
   * - 61
     - a region was used
   * - 60
     - the frame was dropped (first frame after a main reset)
   * - 59:48
     - sequence number
   * - 47:0
     - address of the region used, 0 when none

.. list-table:: Match record
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0 (match)
   * - 45:32
     - length in bytes (8 to 8,192)
   * - 28:16
     - region offset ``r``
   * - 12:0
     - input offset ``s`` within the superblock

All other bits are 0. Bit 63 lets the encoder find the next header after a reset without any other state.

Registers
---------

The APB port has a 12-bit byte address and 32-bit data. Accesses complete without wait states except counter reads.
``apb_pready`` is low while the APB side is in reset and for two ``pclk`` cycles after ``presetn`` is released. Addresses
that are not word aligned are unmapped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] enable
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] idle, [1] running, [2] main domain in reset
   * - 0x008
     - ``ANCHOR_MASK``
     - RW
     - 0x07
     - [4:0] mask over ``h[31:27]``
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 4
     - [3:0] minimum similarity for a request
   * - 0x010
     - ``MIN_MATCH``
     - RW
     - 16
     - [13:0] minimum record length in bytes, values below 8 act as 8
   * - 0x014
     - ``MIN_AGE``
     - RW
     - 0
     - [6:0] rows younger than this are not chosen
   * - 0x040 + 4k
     - ``SALT[k]``
     - RW
     - 0x9E3779B9 x (k+1) mod 2\ :sup:`32`
     - salt of component ``k``, for ``k`` < ``SKETCH_K``
   * - 0x080 + 4n
     - ``COUNT[n]``
     - RO
     - 0
     - counter ``n`` (0 to 14), read through a snapshot
   * - 0x0FC
     - ``ID``
     - RO
     - 0x5A4D\ ``KK``\ 01
     - ``KK`` is ``SKETCH_K`` as a binary byte (0x0C for 12)

Bits outside the listed fields read 0, and writes to them are ignored.

The configuration registers are ``ANCHOR_MASK``, ``THRESHOLD``, ``MIN_MATCH``, ``MIN_AGE`` and ``SALT``. They can be written
only while ``CTRL.enable`` is 0 and ``STATUS.idle`` is 1. A write at any other time is ignored and ends with
``apb_pslverr``. So is a write of ``CTRL.enable`` = 1 while enable is 0 and ``STATUS.idle`` is 0, which is the case
between a disable and the block's stop. A write of enable = 0 always succeeds. Accesses to unmapped addresses and writes to
read-only registers end with ``apb_pslverr``, and such reads return 0.

Enable, stop and idle
~~~~~~~~~~~~~~~~~~~~~

The main domain sees ``CTRL.enable`` through a two-flop synchroniser. When it sees enable high while stopped and idle, it
captures the configuration registers, clears the sketch store's valid flags and starts. When it sees enable low, it
completes the superblock in progress, accepts no further frame and stops. The block is idle when it has stopped at a frame
boundary with no request pending or outstanding, no region being built or drained, no hit being verified and no record
left to send. ``STATUS.idle`` is that state passed through a synchroniser, and reads 0 from an APB reset up to E2 of its
release. While ``STATUS[2]`` is set, idle and running read 0. A transfer requested before a main reset stays outstanding
until its ``tlast``, so after a main reset the block is not idle, and does not start, until every such transfer has
arrived and been drained. ``STATUS.idle`` reads 0 from a drained transfer's first beat to its ``tlast``.

Counters
~~~~~~~~

The counters are 32 bits wide, wrap, and are cleared by the main reset alone. A read of ``COUNT[n]`` asks the main domain,
by a four-phase handshake, to copy every counter into snapshot registers, and completes with the copy of counter ``n``
when the main domain has answered, a few ``pclk`` cycles later. If the main domain is in reset during the
read, the read ends with ``apb_pslverr`` and data 0.

.. list-table::
   :header-rows: 1

   * - n
     - Name
     - Counts
   * - 0
     - ``SUPERBLOCKS``
     - input frames, dropped ones included
   * - 1
     - ``BEATS_DROPPED``
     - input beats past the 1,024th of a frame, and beats of the frame dropped after a main reset
   * - 2
     - ``SKETCHES_SKIPPED``
     - sketches that found the selector busy
   * - 3
     - ``PREFETCHES``
     - accepted requests
   * - 4
     - ``PREFETCHES_CANCELLED``
     - requests replaced or dropped before they were raised
   * - 5
     - ``REGIONS_USED``
     - superblocks that used a region
   * - 6
     - ``REGION_BEATS_DRAINED``
     - region beats drained without effect
   * - 7
     - ``INSERTS``
     - hash table inserts
   * - 8
     - ``INSERTS_DROPPED``
     - region anchors not inserted
   * - 9
     - ``PROBES``
     - probes issued
   * - 10
     - ``PROBES_DROPPED``
     - input anchors not probed, in superblocks that use a region
   * - 11
     - ``HITS``
     - probes that hit
   * - 12
     - ``HITS_DROPPED``
     - hits dropped because an earlier match was still being extended
   * - 13
     - ``SHINGLE_MISMATCHES``
     - hits whose first eight bytes did not match
   * - 14
     - ``RECORDS``
     - match records sent

Resets
------

Each reset pin is sampled by a two-flop synchroniser on its own domain's clock (``rst_n`` on ``clk``, ``presetn`` on
``pclk``), and the domain enters and leaves reset only on that clock's rising edges. Let E0 be the first rising edge at
which the synchroniser samples the pin at its new level. E0 is the first edge after the pin changes, or the one after
that when the change falls within the flip-flop's setup or hold window.

.. list-table::
   :header-rows: 1

   * - Edge
     - Entry (pin falls)
     - Release (pin rises)
   * - E0
     - The pin is sampled low. The domain runs as before.
     - The pin is sampled high. The domain stays in reset.
   * - E1
     - A transfer whose valid and ready are both high at E1 completes on both sides. Right after E1 the domain reset is
       asserted, and ``m_pf_valid``, ``s_reg_tready`` and ``s_data_tready`` (main) or ``apb_pready`` (APB) fall.
     - Right after E1 the domain reset is released.
   * - E2
     - Every flip-flop that the reset clears takes its reset value (the APB configuration registers at E3), and
       ``m_rec_tvalid`` falls right after E2. A record offered at E2 may still be taken, and belongs to the record frame
       that the reset abandons. From E3 no port of the domain takes a transfer until the domain is released.
     - The first edge at which the domain runs. A port can take a transfer at E2 where its rules allow it.
       ``s_reg_tready`` rises right after E2 of a main release, so the first region beat is taken at E3.

A prefetch request accepted at E1 is counted by the id counter, so the next request carries the next id, and its
transfer is drained when it arrives. An input beat accepted at E1 belongs to the frame that the reset abandons. No handshake
output depends on the reset pins themselves, so none of them changes between clock edges.

Both resets must be held for at least 40 ns (four ``pclk`` periods, 44 ``clk`` periods). A domain takes one cycle of its own
clock to clear, but the other domain sees its in-reset flag through a two-flop synchroniser, which needs the reset to last
more than one ``pclk`` period, and the APB side's synchroniser delays its own reset by up to three ``pclk`` periods. The id
counter and the record of outstanding transfers are cleared only when both domains are in reset at once, which needs the
two pins to be low together for at least 40 ns.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The main domain is cleared except the prefetch id counter and the record of outstanding transfers and of a
       transfer arriving on the region port, so that a transfer requested before the reset never passes for a new one.
       The DMA engine completes every transfer that it has accepted, and the block drains them as they arrive. An
       unfinished record frame is abandoned. The next input frame is dropped through its ``tlast`` and gives one header
       with the after-reset and dropped flags, sequence number 0 and ``tlast``. The APB side reads the main domain as in
       reset (``STATUS[2]``) and ends a counter read with ``apb_pslverr``. The configuration is captured again when the
       main domain next starts (Enable, stop and idle).
   * - ``presetn`` alone
     - The registers return to their reset values, ``CTRL.enable`` first (Order of competing requests), so the main
       domain completes its superblock and stops. The main side of the counter handshake returns to idle.
   * - both
     - Everything is cleared and the prefetch id counter starts at 0. The DMA engine discards every transfer of the
       block that it has accepted. The two pins either overlap by at least 40 ns or not at all. As after ``rst_n``
       alone, the first input frame is dropped and gives one flagged header, which includes the first frame after
       power-on.

Order of competing requests
---------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Competing requests
     - Outcome
   * - sketch store macros
     - a scan and a row write
     - The row write goes first. A scan starts only with no write due, and a write that falls due during a scan waits for
       its end.
   * - hash table bank
     - two probes in one beat
     - Only the lowest anchor of the bank probes, the others are dropped.
   * - hash table bank
     - an insert and a probe
     - Cannot meet. Inserting into a table stops when its superblock begins, and the table is handed over only after the
       previous superblock of that parity has finished its probes and verify.
   * - hash table bank
     - an insert and a read-modify-write on the same row
     - Inserts are done one at a time per bank, so the second insert reads the first one's result.
   * - region buffer
     - a region write and a verify read
     - Cannot meet, for the same reason as the hash table.
   * - record FIFO
     - a header and a match record in one cycle
     - The header of the next superblock always follows every record of the previous one.
   * - configuration registers
     - an APB write or an APB reset, and a capture
     - Cannot meet. Writes are refused unless the block is disabled and idle, and capture happens only when enabled. An
       APB reset clears ``CTRL.enable`` at once and the configuration registers one ``pclk`` cycle later, so a start of
       the main domain on an enable that it has not yet seen fall captures a configuration that is not changing. The
       configuration registers also leave reset one ``pclk`` cycle after the rest of the APB side, and a write in that
       cycle, at E2 of the release, is refused, since ``STATUS.idle`` reads 0.
   * - prefetch slot
     - a new selection and a pending request
     - The newer request replaces the pending one, which is counted as cancelled.
