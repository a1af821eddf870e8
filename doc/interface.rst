firebug-tbc interface
=====================

firebug-tbc composites 32x32-pixel tiles of transparent page objects. The
printer's main controller sends each tile's bin as 128-bit span records over an
8-bit DDR link with credit flow control. The chip sorts each chunk of a bin by
paint key, clips and masks each span, blends its pixels into a tile held in
SRAM, and sends the finished tile to the engine as 16-bit words on a forwarded
clock of half the core rate. An SPI slave gives access to a few registers.

This document gives everything that can be seen at the pins and registers. The
floorplan, clocking and budgets behind it are in the firebug-tbc plan.

Pins
----

All signal pins are 3.3 V pads of the kit's I/O library. Every output drives a
board load of 8 pF. Input budgets are given at the chip's pins against the
clock pin named in the table.

================ ===== ===================== ============ ==================================================
Pin              Dir   Pad cell              Clock        Budget at the pins
================ ===== ===================== ============ ==================================================
clk              in    sg13g2_IOPadIn        core_clk     7.5 ns period (func, bist), 50 ns (shift),
                                                          high and low each 45 to 55% of the period
rst_n            in    sg13g2_IOPadIn        none         Asynchronous, low active, see Resets. If clk
                                                          starts after rst_n rises, spi_cs_n stays high
                                                          until the core domain has left reset
link_clk         in    sg13g2_IOPadIn        link_clk     20 ns period, high and low 10 ns each
link_valid       in    sg13g2_IOPadIn        link_clk     Valid 4.5 ns after each edge until 0.5 ns after
                                                          the next edge (both edges)
link_d[7:0]      in    sg13g2_IOPadIn        link_clk     As link_valid
link_credit      out   sg13g2_IOPadOut30mA   link_clk     Changes 0 to 10 ns after a rising link_clk edge
raster_clk       out   sg13g2_IOPadOut30mA   raster_clk   Generated, 15 ns period
raster_valid     out   sg13g2_IOPadOut30mA   raster_clk   Valid 6.75 ns before and 1.0 ns after each rising
                                                          raster_clk edge
raster_d[15:0]   out   sg13g2_IOPadOut30mA   raster_clk   As raster_valid
raster_ready     in    sg13g2_IOPadIn        none         Asynchronous, synchronized in the core
spi_sclk         in    sg13g2_IOPadIn        spi_clk      100 ns period or longer, high 45 ns or longer,
                                                          low 50 ns or longer, low when idle
spi_cs_n         in    sg13g2_IOPadIn        spi_clk      Changes 0 to 45 ns after a falling spi_sclk edge
spi_mosi         in    sg13g2_IOPadIn        spi_clk      Changes 0 to 45 ns after a falling spi_sclk edge
spi_miso         out   sg13g2_IOPadOut30mA   spi_clk      Valid 45 ns before the rising edge after its launch
test_mode        in    sg13g2_IOPadIn        static       Changed only while rst_n is low
bist_mode        in    sg13g2_IOPadIn        static       Changed only while rst_n is low
scan_en          in    sg13g2_IOPadIn        clk (shift)  Low in func and bist modes
================ ===== ===================== ============ ==================================================

The ring also holds five VDD and five VSS core supply pads (sg13g2_IOPadVdd,
sg13g2_IOPadVss) and four IOVDD and four IOVSS pads (sg13g2_IOPadIOVdd,
sg13g2_IOPadIOVss), 57 pads in all. The pad order, which the board fixes on the
south edge, is given in the plan.

The outputs have no high-impedance state, so spi_miso cannot share a bus with
another slave.

Modes
-----

======== =========== ========= =========== ============================================
Mode     test_mode   scan_en   bist_mode   Function
======== =========== ========= =========== ============================================
func     0           0         0           Normal operation
bist     0           0         1           Memory BIST after rst_n, results on raster_d
shift    1           0 or 1    0           Scan shift (scan_en 1) and capture (scan_en 0)
======== =========== ========= =========== ============================================

Other combinations are not used. The mode pins may change only while rst_n is
low, and the chip needs a full rst_n pulse after every change.

Fragment link
-------------

Byte transfer
~~~~~~~~~~~~~

The controller launches link_d and link_valid on every edge of link_clk, rising
and falling. A byte is transferred at each edge at which link_valid is high, and
the chip captures it on the following edge. Bytes form one stream in the order
of their edges, so the link carries up to two bytes per link_clk period
(100 MB/s).

A record is 16 bytes. Byte 0 carries record bits [7:0] and byte 15 carries bits
[127:120]. The bytes of one record may be separated by any number of edges with
link_valid low. After any reset the first byte transferred is byte 0 of a
record.

Credits
~~~~~~~

The chip holds 128 records in its bin. Each record, whatever its type, needs one
credit. The chip grants a credit by holding link_credit high for one link_clk
period, launched on a rising link_clk edge, and the controller samples it on
the next rising edge. Several credits are granted in consecutive periods.

* After rst_n the controller holds no credits. The chip grants 128 credits once
  its level clear pass (256 core cycles) has ended.
* A record's credit is granted again when its bin slot is freed. A span's slot
  is freed when the span has been read out of the bin for dispatch, a mask
  record's slot when the record has been copied into the soft mask, and a
  marker's slot when its chunk end has been taken. A discarded record frees its
  slot at once, unless it ends a chunk that has no other record. It then stays
  as a marker, because the chunk end needs a place in the dispatch order.
* The number of credits granted always equals the number of freed slots. No
  credit is lost or granted twice, however the frees fall in time.
* The controller must not send a record without a credit. The chip detects such
  a record only when it arrives while no granted credit is outstanding, and then
  treats it as error OVERFLOW. For this rule a record arrives when its last byte
  reaches the core, and a credit is outstanding from when the core issues it, up
  to three link_clk periods before link_credit shows it.

link_clk must run whenever records or credits are in flight. While link_clk is
stopped the link domain keeps its state and grants nothing.

Records
~~~~~~~

Every record has a type field and two flags in its low bits.

======= ========== ====================================================
Bits    Field      Meaning
======= ========== ====================================================
[1:0]   type       0 span, 1 mask, 2 marker, 3 reserved (error TYPE)
[2]     chunk_end  Last record of a chunk
[3]     tile_end   Last record of a tile, which also ends its chunk
======= ========== ====================================================

A span record paints one horizontal run of pixels on one row of the tile. Its
colour is premultiplied by its alpha.

========== ============ =======================================================
Bits       Field        Meaning
========== ============ =======================================================
[4]        group_open   Opens a group, and this span is the group's first
[5]        group_close  Closes the group after this span
[6]        soft         With group_open, the group uses the tile's soft mask
[8:7]      mode         0 normal, 1 multiply, 2 screen, 3 reserved (error MODE)
[13:9]     row          Row 0 to 31
[18:14]    x0           First pixel
[23:19]    x1           Last pixel, inclusive (x1 < x0 is error EXTENT)
[39:24]    key          Paint key
[47:40]    coverage     Coverage, 255 is full
[55:48]    C            Cyan
[63:56]    M            Magenta
[71:64]    Y            Yellow
[79:72]    K            Black
[87:80]    alpha        Alpha
[92:88]    clip_x0      With group_open, clip rectangle left column
[97:93]    clip_y0      With group_open, top row
[102:98]   clip_x1      With group_open, right column, inclusive
[107:103]  clip_y1      With group_open, bottom row, inclusive
[127:108]  reserved     Sent as zero, ignored
========== ============ =======================================================

A mask record writes one to three words of the tile's soft mask. Mask word
``a`` holds the mask bytes of row ``a[7:3]``, pixels ``4*a[2:0]`` to
``4*a[2:0]+3``, with byte j (bits [8j+7:8j]) for pixel ``4*a[2:0]+j``. A whole
mask is 256 words, so it takes 86 records of three words.

========== ========== ===========================================================
Bits       Field      Meaning
========== ========== ===========================================================
[15:4]     reserved   Sent as zero, ignored
[23:16]    address    Mask word address of word 0
[25:24]    count      Words carried, 1 to 3 (0 is error MASK_COUNT)
[31:26]    reserved   Sent as zero, ignored
[63:32]    word 0     Written at address
[95:64]    word 1     Written at address + 1, if count is 2 or more
[127:96]   word 2     Written at address + 2, if count is 3
========== ========== ===========================================================

Words whose address would pass 255 are dropped. The soft mask is undefined after
rst_n, and a tile without mask records keeps the mask that the previous copies
left.

A marker record (type 2) carries no data. It is sent only to end a chunk that
would otherwise have no record, such as the single chunk of a blank tile, and
must carry chunk_end (error MARKER otherwise).

Tiles, chunks and paint order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile is a sequence of chunks. The last record of each chunk carries
chunk_end, and the last record of the tile's last chunk carries tile_end as
well. A record with tile_end ends its chunk even if chunk_end is clear. Every
chunk is later in paint order than the chunks before it. The flags
ride on the chunk's last record, so a chunk of 128 spans fits the bin and is
legal. A mask record may end a chunk or a tile.

The chip dispatches spans as follows.

* Within a chunk, spans dispatch in ascending key. Spans with equal keys keep
  their arrival order.
* Chunks dispatch in arrival order. A chunk starts dispatch once its chunk_end
  has arrived and the previous chunk has dispatched completely. Records of the
  next chunk may arrive meanwhile into free slots.
* Tiles are blended and drained in arrival order.

All mask records of a tile come before its first span. A mask record that
arrives after a span of its own tile is error MASK_LATE. A discarded record
does not count as a span for this rule. Mask records are copied into the soft
mask in arrival order, but only once the previous tile has no undispatched span
and no span in the mask unit. Until then they wait in their bin slots. A tile's
first span dispatches only after all of its mask records have been copied.

Groups
~~~~~~

A group collects spans on the second level and composites them onto the
backdrop as one layer. Groups are not nested, and they are delimited in
dispatch order, not arrival order.

* The span with group_open is the first span painted into the group. Its clip
  rectangle and soft flag apply to the whole group.
* Every span dispatched after it, up to and including the span with
  group_close, paints into the group. A span may carry both flags.
* When the group closes, the chip resolves it. Over the clip rectangle, each
  group pixel is blended onto the backdrop pixel in normal mode and the group
  pixel is cleared. Spans dispatched after the close paint onto the backdrop.
* Outside a group the clip rectangle is the whole tile and no soft mask applies.

The group level must be free of the previous tile's drain, so a group-opening
span waits until that drain has finished. Spans behind it may leave the bin
meanwhile, and they paint in dispatch order. The level roles are described
under Raster output.

Protocol errors
~~~~~~~~~~~~~~~

Each error sets its sticky bit in ERR, and a record with several errors sets
all of their bits at once. TYPE to OVERFLOW are set within 100 ns after the
record's last byte is transferred, and GROUP when its span dispatches. A
discarded record has its slot freed and its credit granted again, and its
chunk_end and tile_end flags still take effect. An OVERFLOW record sets only
OVERFLOW and gets no credit back. Its flags take effect only if a credited
record, kept or discarded, came earlier in its chunk, because no slot can keep
them.

=========== ========= ============================================================
Error       ERR bit   Case and action
=========== ========= ============================================================
TYPE        0         Type 3. Record discarded.
MODE        1         Span with mode 3. Record discarded.
EXTENT      2         Span with x1 < x0. Record discarded.
MASK_LATE   3         Mask record after a span of its tile. Record discarded.
MASK_COUNT  4         Mask record with count 0. Record discarded.
MARKER      5         Marker with bit 2 clear, even with tile_end. Record
                      discarded.
OVERFLOW    6         Record arriving while no granted credit is outstanding.
                      Record discarded.
GROUP       7         At dispatch, group_open while a group is open, or
                      group_close while none is open. The flag is ignored and
                      the span is painted. At tile_end with a group open, GROUP
                      is set and the group is closed and resolved before the
                      tile ends.
=========== ========= ============================================================

A clip rectangle with clip_x1 < clip_x0 or clip_y1 < clip_y0 is empty and is not
an error. The group's spans then leave the tile unchanged.

Pixel arithmetic
----------------

All colour values are premultiplied 8-bit CMYK with 8-bit alpha and 8-bit shape.
Every product is divided by 255 with

::

   div255(p) = min(255, (t + (t >> 8)) >> 8),   t = p + 128

which equals p/255 rounded to the nearest integer, clamped to 255, for every p
from 0 to 195,075.

The mask unit forms a factor f for each pixel of a span and scales the span's
colour and alpha by it.

::

   m  = mask byte of the pixel if the span paints a group opened with soft,
        else 255
   f  = div255(coverage * m) inside the clip rectangle, else 0
   Cs = div255(C * f)    (Ms, Ys, Ks likewise)
   As = div255(alpha * f)
   Fs = f

The blender combines the scaled source with the destination pixel (Cb to Kb, Ab,
Sb) on the level that the span paints. Each line gives S, and the result is
div255(S) for each of C, M, Y, K, alpha and shape.

::

   normal     colour  S = 255*Cs + Cb*(255 - As)
   multiply   colour  S = Cs*(255 - Ab) + Cb*(255 - As) + Cs*Cb
   screen     colour  S = 255*Cs + 255*Cb - Cs*Cb
   all modes  alpha   S = 255*As + 255*Ab - As*Ab
   all modes  shape   S = 255*Fs + 255*Sb - Fs*Sb

A resolve blends group pixel g onto backdrop pixel b in normal mode with Cs =
Cg (and so on), As = Ag and Fs = Sg, writes the result to the backdrop and
writes the group pixel to zero. A pixel with f = 0 is left unchanged in every
mode, because div255(255*x) = x.

A level word holds one pixel.

======== ====== ========
Bits     Field  Cleared
======== ====== ========
[7:0]    C      0
[15:8]   M      0
[23:16]  Y      0
[31:24]  K      0
[39:32]  alpha  0
[47:40]  shape  0
======== ====== ========

Raster output
-------------

Every tile that the link delivers, including a blank one, leaves the chip as
exactly 2,048 words, two for each pixel. Tiles leave in link order, pixels in
row-major order (row 0 from x 0 to 31, then row 1), and word A before word B of
each pixel. Only C, M, Y and K are sent, in the layout that
RASTER_CTRL.word_order selects.

=========== ============================ ============================
word_order  Word A (raster_d[15:0])      Word B
=========== ============================ ============================
0 (reset)   M in [15:8], C in [7:0]      K in [15:8], Y in [7:0]
1           K in [15:8], Y in [7:0]      M in [15:8], C in [7:0]
=========== ============================ ============================

raster_clk is core_clk divided by two. It runs from the first core_clk edges
after rst_n rises, whether or not words are sent. It is low until the core
domain leaves reset and first rises on the next falling clk edge.
raster_d and raster_valid change on a rising core_clk edge, and raster_clk rises
11.25 ns (one and a half core periods) later. The engine takes a word at each
rising raster_clk edge at which raster_valid is high. While words stream, one
word is sent per raster_clk period, so a pixel takes four core cycles and a tile
4,096. raster_d is undefined while raster_valid is low.

raster_ready is asynchronous to every chip clock. The chip starts no word while
its synchronized copy of raster_ready is low. After raster_ready falls the
engine must accept up to four more words, and the chip sends no more than four.
Words resume in order after raster_ready rises, so no word is lost or repeated
whatever the timing of raster_ready. The first word after raster_ready rises
is launched within five core cycles.

The two levels take three roles, as the backdrop of the tile being blended, as
the group level and as the drain. When a tile's last chunk has been blended and any open group
resolved, its level passes to the drain, and the other level, cleared by its
own drain, becomes the next tile's backdrop. The drain reads each word and
writes it to zero, so a drained level is clear. With raster_ready held high and
no groups, consecutive tiles leave back to back, at most 4,096 core cycles
apart on average. This holds only while each tile's blending fits in 4,096
cycles. Full-row spans blend at one pixel a cycle (LANES=1) with no gap between
them, and each tile change costs 8 cycles, so four full layers take 4,104
cycles a tile and five take 5,128. A tile that opens a group waits for the
previous drain, which leaves a gap in the raster stream.

SPI port
--------

The port is an SPI mode 0 slave (clock idle low, data sampled on the rising
edge), most significant bit first, with 32 clocks per frame.

============== ==================== ===================================================
Rising edges   MOSI                 MISO
============== ==================== ===================================================
1              R/W, 1 read, 0 write 0
2 to 8         address [6:0]        0
9 to 16        ignored              0, bit 15 of read data launched at edge 16
17 to 32       write data [15:0]    Read data, bit 15 sampled by the master at edge 17,
                                    each later bit launched at the edge before its sample
============== ==================== ===================================================

* spi_cs_n falls with spi_sclk low, at least 50 ns before the first rising edge.
  It rises no earlier than the falling edge after the 32nd rising edge, and
  stays high for at least 100 ns between frames.
* spi_miso is launched on a rising spi_sclk edge and sampled by the master on the
  next rising edge. It is 0 outside the data phase of a read and while spi_cs_n
  is high.
* A write takes effect in the core within 6 core cycles after the 32nd rising
  edge, also when spi_cs_n rises right after the falling edge that follows it.
  A frame cut short by spi_cs_n writes nothing. Clocks after the 32nd are
  ignored.
* A read takes its value from the register in one core cycle within 6 core
  cycles after the 8th rising edge. All 16 bits come from that one cycle.
* Writes to read-only or unused addresses are ignored, and unused addresses read
  0.

Registers
---------

All registers are 16 bits. Fields not listed read 0.

======= ============ ====== =================================================
Address Name         Access Contents
======= ============ ====== =================================================
0x00    ID           RO     16'hFB01
0x01    CTRL         W      Soft reset starts, reads 0
0x02    STATUS       RO     Reset, clear pass, group, drain and BIST state
0x03    ERR          W1C    Sticky protocol error bits
0x04    RASTER_CTRL  RW     Raster word order
0x05    TILE_COUNT   RO     Tiles drained since rst_n, wraps at 65,536
0x06    BIST_STATUS  RO     BIST done and fail flags
======= ============ ====== =================================================

======================= ====== ======= ========================================================
Field                   Bits   Reset   Meaning
======================= ====== ======= ========================================================
CTRL.link_reset         [0]    0       Write 1 to start the link reset sequence
CTRL.pipe_reset         [1]    0       Write 1 to start the pipeline reset sequence
STATUS.link_busy        [0]    0       Link reset sequence running
STATUS.pipe_busy        [1]    0       Pipeline or link reset sequence running
STATUS.clear_done       [2]    0       Level clear pass ended, credits may be granted
STATUS.group_open       [3]    0       A group is open at dispatch
STATUS.drain_active     [4]    0       The drain is reading a level. Falls up to six words
                                       before the tile's last word leaves, so before
                                       TILE_COUNT counts the tile
STATUS.bist_done        [5]    0       BIST has finished
ERR.TYPE to ERR.GROUP   [7:0]  0       One bit per error, in the order of the error table
RASTER_CTRL.word_order  [0]    0       Raster word order (the metal ECO makes the reset value 1)
TILE_COUNT.count        [15:0] 0       Incremented when a tile's last word is sent
BIST_STATUS.done        [0]    0       BIST has finished
BIST_STATUS.fail        [10:1] 0       Sticky fail flags: u_bin, u_mask, u_lvl0_b0 to b3,
                                       u_lvl1_b0 to b3, from bit 1 up
======================= ====== ======= ========================================================

A write of 1 to both CTRL bits starts the link reset sequence. STATUS.clear_done
is low from rst_n or a soft reset until the clear pass of that reset has ended.
Soft resets leave ERR, RASTER_CTRL and TILE_COUNT alone.

Resets
------

There are four resets. Each clock domain can be reset alone, and no port accepts
a transfer while the logic behind it is in reset.

=================== =========================================== ======================================
Reset               Clears                                      Leaves alone
=================== =========================================== ======================================
rst_n               Everything, including the core, the link    Nothing. Bin and soft mask contents
                    domain, the SPI shifter, the raster         are undefined afterwards
                    divider, registers and the BIST result
CTRL.link_reset     Link capture stage, byte FIFO and credit    Registers, raster divider, SPI port,
                    counts at both ends, bin, sort, mask unit,  soft mask contents, the tiles whose
                    blender, levels by the clear pass,          drain has started
                    writeback after the kept tiles
CTRL.pipe_reset     As link_reset, except the link capture      As link_reset
                    stage
spi_cs_n high       SPI shifter (bit count, shift register,     Register file and the core side of
                    MISO)                                       the SPI handshake
=================== =========================================== ======================================

rst_n
~~~~~

rst_n resets every flop asynchronously when it falls. It must stay low for at
least 60 ns. clk and link_clk need not run meanwhile. On release, the core and
link domains each leave reset on their second rising clock edge after rst_n
rises. If link_clk starts late, the link domain stays in reset until it has made
those two edges, and grants no credit before.

After release the core runs its clear pass over both levels (256 cycles) and
then grants 128 credits. With link_clk running, the first credit appears on
link_credit within 2.5 us after rst_n rises. While rst_n is low and until its
domain leaves reset, link_credit, raster_clk, raster_valid and spi_miso are 0
and link_valid is ignored.

Soft resets
~~~~~~~~~~~

CTRL.link_reset and CTRL.pipe_reset start the same self-timed sequence. It
keeps every tile whose drain has started, discards every other tile, frees
every bin slot, and resets both ends of the byte FIFO and of the credit count
together. The steps are these.

1. The write takes effect in the core within 6 core cycles after the 32nd
   rising spi_sclk edge. STATUS.pipe_busy rises, with STATUS.link_busy for a
   link reset, and the core stops taking bytes from the link.
2. The hold reaches the link domain within three link_clk periods. From then on
   link_valid is ignored, and link_credit stays low once a credit already
   launched has lasted its link_clk period. A link reset also puts the capture
   stage in reset until step 3.
3. Once the link domain has acknowledged the hold, the pipeline is cleared.
4. The hold is released by a handshake in both domains, and the clear pass runs
   over the levels (256 cycles). It skips a level that is being drained.
5. The chip grants 128 fresh credits.

The drain reads a level up to three pixels ahead of the raster port. When the
tile on the wire has been read to its end, the drain of the next finished tile
may already have started although none of its words has left. The sequence
keeps these two tiles at most, and sends each of them whole at the pace that
raster_ready allows, while the steps run and after them. The drain empties its
level as it reads it, and the writeback is reset only after the last word of
the last kept tile. No word of a discarded tile leaves. The word strobe follows
the raster divider, which only rst_n resets, so the word cadence keeps its
phase.

The first fresh credit appears on link_credit between 1.92 us and 2.5 us after
the 32nd rising spi_sclk edge of the write, whether or not a tile is draining.
The busy bits fall within two core cycles after the later of the core's first
fresh credit, which reaches link_credit up to three link_clk periods later, and
the last word of the last tile that the reset keeps. Once both busy bits are
low, the last tile that TILE_COUNT counts is the last tile that the reset kept.

The controller takes its part as follows.

* It sends nothing from the start of the write frame.
* It ignores link_credit until 200 ns after the 32nd rising spi_sclk edge of the
  write, then sets its credit count to zero and counts the fresh credits. The
  chip grants no credit from that point until the fresh credits.
* It reads TILE_COUNT once STATUS shows both busy bits low and resends every tile
  after the last one that TILE_COUNT counts. A resent tile that uses the soft
  mask carries the mask records it relies on, because those of discarded tiles
  may already have been copied.

A write to CTRL while either busy bit is high is ignored. rst_n overrides a
running sequence. The SPI port keeps working during a soft reset, so STATUS can
be polled.

SPI shifter
~~~~~~~~~~~

The shifter is held in reset while rst_n is low or spi_cs_n is high. After
rst_n it stays in reset until spi_cs_n has been high (sampled on two rising clk
edges), so a frame that rst_n cuts has no effect and spi_miso stays 0 to its
end. The reset is released asynchronously when spi_cs_n falls, so the first
frame after any reset keeps all its bits. A frame cut short by spi_cs_n has no
effect.

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as follows.
Stages E1 to E8 of the read-modify-write loop are defined in the firebug-tbc
plan, section Read-modify-write loop. At E1 the bank samples the read address,
and at E8 it samples the write.

======================================== =================================================================
Case                                     Outcome
======================================== =================================================================
Equal paint keys in a chunk              Arrival order.
Equal keys in different chunks           Chunk order. Keys are compared only within a chunk.
Overlapping spans on one row             Every pixel gets each update in dispatch order, as if the spans
                                         were applied one after another.
A pixel in flight, next update at        The second update starts (E1) two cycles late.
distance 1 (E1 one cycle apart)
Distance 2                               One cycle late.
Distance 3 to 7                          No wait. The operand comes from the youngest matching result in
                                         the lane's history (level, row and x), and the bank read is
                                         skipped.
Distance 8 or more                       Bank read, no wait.
Bank read meeting a write in one bank    The write wins. The read waits while its bank has a write at E8,
                                         rechecked each cycle, at most 7 cycles.
Two lanes on one bank                    Cannot occur. Lane i holds x mod LANES = i and bank b holds
                                         x mod 4 = b.
Group open and results in flight         The group-opening span waits until the loop is empty (at most
                                         7 cycles) and the drain of the previous tile has ended.
Close, resolve and later spans           The resolve starts after the loop is empty. Spans after the
                                         close see the resolved backdrop.
Resolve and the next tile's first read   Level roles change, the drain starts and the next tile's first
                                         bank read happens only after the loop is empty and every clear
                                         write of the resolve has landed.
Drain and blender                        Never on one level. The clear pass skips a draining level.
Mask records of the next tile            Wait in their slots until the current tile has no undispatched
                                         span and none in the mask unit, then copied in arrival order.
                                         The mask unit never reads the soft mask during a copy.
Credit granted while a record arrives    Independent. The record uses a credit the controller held.
Several slots freed at once              One credit per link_clk period until all are granted.
ERR bit set and cleared in one cycle     Set wins.
RASTER_CTRL.word_order written           Takes effect from the next pixel whose word A leaves after the
mid-tile                                 write has reached the core. Both words of a pixel always share
                                         one order.
TILE_COUNT incremented during a read     The read returns the value of one core cycle.
CTRL written during a sequence           Ignored.
rst_n during a soft reset                rst_n wins.
spi_cs_n rising mid-frame                The frame is dropped and nothing is written.
rst_n mid-frame                          The rest of the frame is ignored, also when it would form a
                                         frame of its own. spi_miso stays 0 until spi_cs_n rises.
======================================== =================================================================

Memory BIST
-----------

With bist_mode high and test_mode low, the core runs March C- on all ten SRAMs
in parallel through their BIST ports at the core clock, starting when the core
domain leaves reset. Each macro gets 10 operations per word, 2,560 cycles in
all, and done rises within 2,600 core cycles after release.

* raster_d[0] shows done and raster_d[10:1] the fail flags, in the order of
  BIST_STATUS. raster_d[15:11] and raster_valid are 0, and raster_clk runs.
* The result holds until the next rst_n. BIST_STATUS and STATUS.bist_done read
  the same result over SPI.
* The link is idle in bist mode and grants no credit.

In func mode the SRAMs' BIST ports are disabled and BIST_STATUS reads 0.

Scan test
---------

With test_mode high every flop is clocked by clk through the test clock muxes,
the reset synchronizers pass rst_n straight through, the spi_cs_n reset is
blocked and every clock gate is enabled by scan_en. The flops form eight chains
balanced to within one flop. Chain i enters on link_d[i] and leaves on
raster_d[i]. The tester shifts at 20 MHz with scan_en high and captures with
scan_en low. It changes link_d and scan_en between 5 and 10 ns after a rising
clk edge, samples raster_d 10 ns before the next rising edge, and holds rst_n
high during shift and capture. The chain lengths and order are given by the
scan insertion run and recorded in the plan.

Peak power
----------

The supply targets, a static drop of at most 2% on each rail and current
density under 70% of the technology LEF's DC limits, hold at 1.25 times peak
power. The peak that the requirements name, back-to-back multiply spans in a
soft-masked group while the previous tile drains, cannot occur, because a tile
that opens a group waits for that drain. The peak is composed instead from three
windows of the testbench's workload run, each marked by a pair of FIGURE lines.

====== ================================ ==================================================
Window Markers                          Activity
====== ================================ ==================================================
Peak   peak_start_ns, peak_end_ns       Back-to-back multiply spans in a soft-masked
                                        group, with no drain
Drain  drain_start_ns, drain_end_ns     The last tile's drain, with no blending
Idle   idle_start_ns, idle_end_ns       100 to 2,900 core cycles after the workload's
                                        last step and last raster word, every clock
                                        running and no link, SPI or raster traffic
====== ================================ ==================================================

The composed power is the peak window's power plus the drain's own power, which
is the drain window's power less the idle window's. Pad power is left out of all
three. The idle window is subtracted because the drain window also holds the
clock tree, leakage and idle switching that the peak window already counts.
The static drop and the supply currents of the peak window are scaled by 1.25
times the composed power over the peak window's power, and the scaled figures
are held to the two targets.

Metal-only ECO
--------------

After the metal-only ECO, RASTER_CTRL.word_order resets to 1 instead of 0.
RASTER_CTRL then reads 16'h0001 after rst_n until it is written, and tiles
leave with K and Y in word A (the layout for word_order 1 under Raster output)
until the field is written with 0. Soft resets still leave the field alone.
Writes, reads and a write in mid-tile behave as before, and no other register,
pin, mode or timing budget changes.

The field was chosen because it is one bit held in one flop of its own, with
few loads (its hold multiplexer, the SPI read-back, and the writeback's word
select and pixel order), and because its value can be observed from outside,
over SPI and in the raster words.

The flop keeps its place and its reset-to-0 cell (sg13g2_sdfrbpq_1) and holds
the inverted bit. Two spare sg13g2_inv_2 of the nearest spare cluster, within
50 um of the flop, do the inversion:

* one between the flop's old D net and its D pin,
* one from the flop's Q to the old Q net, which keeps every functional load.

The scan path still starts at the flop's own Q, so the chains keep their length
and order. In shift mode that chain position holds the inverted bit, so a 0
shifted in reads as word_order 1.
