Kimball-TEX interface
=====================

Kimball-TEX (``ktex_top``) is the palette texture sampler of one shader core. It takes one 2x2 quad of palettized texels a cycle from the texture cache on a 704-bit west bus, looks each texel up in a palette, expands the entry to 8 bits per channel, filters the four taps of each pixel bilinearly and returns the four pixels, 10 bits per channel, on a 160-bit east bus. Configuration arrives in-band on the west bus. Inside, four copies of the partition ``ktex_pixel`` (``u_pixel0`` to ``u_pixel3``) each resolve one pixel of the quad.

This note gives everything that can be seen at the ports. A testbench written from it must be able to predict every output in every cycle, except where a value is stated as undefined.

Conventions
-----------

Every port is synchronous to the rising edge of ``clk``. An input is *taken at edge k* when it is sampled by the rising edge k. All times below count edges, and "cycle k" is the clock period that follows edge k. A result that is taken by the east receiver at edge k+12 was produced by a beat taken at edge k. ``clk`` may stop, high or low, at any time; the block keeps its state while it is stopped.

Ports of ``ktex_top``
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge of die
     - function
   * - ``clk``
     - in
     - 1
     - west
     - the only clock (functional clock ``sclk`` or scan clock ``tclk``, never both)
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``west_valid``
     - in
     - 1
     - west
     - a beat is present
   * - ``west_type``
     - in
     - 2
     - west
     - beat type (table below)
   * - ``west_data``
     - in
     - 704
     - west
     - beat payload
   * - ``east_valid``
     - out
     - 1
     - east
     - four filtered pixels are present
   * - ``east_data``
     - out
     - 160
     - east
     - the four pixels
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable and clock-gate test enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     - west
     - scan chain inputs (4 top chains, then 4 for each partition)
   * - ``scan_out``
     - out
     - 20
     - east
     - scan chain outputs

The bus is valid-only. There is no back-pressure: a beat with ``west_valid`` high is taken at the edge that samples it, provided ``rst_n`` is high at that edge. Every cycle can carry a beat of any type.

Beat types
----------

.. list-table::
   :header-rows: 1

   * - ``west_type``
     - beat
     - payload
   * - 0
     - quad
     - four pixels, each with four texel words, four bit offsets, U and V
   * - 1
     - palette data
     - 16 palette entries, palette number, block number
   * - 2
     - draw format
     - palette number, index width, entry format
   * - 3
     - commit
     - none (``west_data`` is ignored)

Fields that are not listed are reserved. They are ignored by the design and should be sent as zero.

Quad beat
~~~~~~~~~

Pixel p (0 to 3) occupies ``west_data[176p+175:176p]``. Within that slice:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``32t+31:32t``, t = 0..3
     - texel word of tap t
   * - ``128+8t+4:128+8t``
     - bit offset of tap t's index in its word (0 to 31)
   * - ``128+8t+7:128+8t+5``
     - reserved
   * - ``167:160``
     - U, the horizontal fraction (0 to 255)
   * - ``175:168``
     - V, the vertical fraction (0 to 255)

Taps t0 and t1 are the upper row (left, right), t2 and t3 the lower row (left, right).

Palette-data beat
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``32i+31:32i``, i = 0..15
     - palette entry 16b+i
   * - ``515:512``
     - palette number P (0 to 15)
   * - ``519:516``
     - block number b (0 to 15)

The beat writes entries 16b to 16b+15 of palette P into the palette store. A palette has 256 entries of 32 bits and is written by 16 such beats, in any order.

Draw-format beat
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - ``3:0``
     - palette number
     - 0 to 15
   * - ``5:4``
     - index width
     - 0: 1 bit, 1: 2 bits, 2: 4 bits, 3: 8 bits
   * - ``7:6``
     - entry format
     - 0: RGB565, 1: ARGB1555, 2: ARGB4444, 3: RGBA8888

The beat overwrites the *pending configuration* (palette number, width and format together).

East bus
--------

``east_data`` carries pixel p at bits ``40p+39:40p``:

.. list-table::
   :header-rows: 1

   * - bits within the pixel
     - channel
   * - ``39:30``
     - R
   * - ``29:20``
     - G
   * - ``19:10``
     - B
   * - ``9:0``
     - A

Each channel is an unsigned 8.2 fixed-point value from 0 to 1020. ``east_valid`` is high for exactly one cycle for each quad taken, in the order the quads were taken. While ``east_valid`` is low, ``east_data`` holds the value of the last result (through a reset too). Before the first result after power-up it is undefined.

Latency
-------

A quad taken at edge k is presented on the east bus in cycle k+11, so the receiver takes it at edge k+12. The latency is 12 cycles for every quad, whatever the beats around it. Quads can be taken at every edge, so the throughput is one quad a cycle.

Pixel computation
-----------------

For each pixel and each tap t, with word W, offset o (the low 5 bits of the offset field) and index width w bits:

1. The index is ``(W >> o) & (2^w - 1)``. Bits above bit 31 of the word read as zero, so an index that runs off the top of the word is truncated. The index, zero-extended to 8 bits, addresses an entry of the active palette.
2. The 32-bit entry E is expanded to 8-bit R, G, B and A by bit replication, where a k-bit field x is extended to 8 bits by repeating its bits from the top (5 bits: ``{x, x[4:2]}``; 6 bits: ``{x, x[5:4]}``; 4 bits: ``{x, x}``; 1 bit: eight copies):

   .. list-table::
      :header-rows: 1

      * - format
        - R
        - G
        - B
        - A
      * - RGB565
        - ``E[15:11]``
        - ``E[10:5]``
        - ``E[4:0]``
        - 255
      * - ARGB1555
        - ``E[14:10]``
        - ``E[9:5]``
        - ``E[4:0]``
        - ``E[15]``
      * - ARGB4444
        - ``E[11:8]``
        - ``E[7:4]``
        - ``E[3:0]``
        - ``E[15:12]``
      * - RGBA8888
        - ``E[31:24]``
        - ``E[23:16]``
        - ``E[15:8]``
        - ``E[7:0]``

   Bits of E that the format does not name are ignored.

3. With U = u and V = v, the weights are ``w0 = (256-u)(256-v)``, ``w1 = u(256-v)``, ``w2 = (256-u)v`` and ``w3 = uv``. They sum to 65536.
4. For each channel, with tap values c0 to c3, the result is ``(c0 w0 + c1 w1 + c2 w2 + c3 w3 + 8192) >> 14``, rounded half up. It lies between 0 and 1020.

Draws, commits and palette loads
--------------------------------

The design keeps two palette buffers in each partition: the *active* buffer, read by quads, and the *idle* buffer, which is loaded with the next draw's palette. Configuration runs one draw ahead:

- A draw-format beat sets the pending configuration.
- A commit ends a draw. It makes the idle buffer active, together with the index width and entry format that were loaded with it, and starts loading the palette named by the pending configuration, with the pending width and format, into the buffer that has just become idle.

Quads taken before a commit use the old active palette and formats, and quads taken after it the new ones. The draw that uses a draw-format beat therefore starts at the second commit after that beat. A commit with no draw-format beat since the previous commit loads the same configuration again. A draw-format beat taken at the edge just before a commit is used by that commit, and one taken at the edge just after it is not.

Loading a palette takes 256 cycles. For a commit taken at edge n, the load reads the palette store row by row, with row r (entries 16r to 16r+15) read at edge n+1+16r, r = 0..15. A palette-data write that reaches the store before the edge at which its row is read is seen by the load, and one that reaches it at or after that edge is not (see the palette store below). Entry e is written into the idle buffer at edge n+4+e, so entry 255 is written at n+259. A quad taken after a commit at n+256 is the first that can read the buffer, and it finds every entry loaded.

After reset both buffers are undefined, and the pending configuration is palette 0, 1-bit indices, RGB565. The first commit after reset loads the first palette, and the draw that uses it starts at the second commit. Quads taken before the second commit after reset read an undefined palette: their results are undefined, but ``east_valid`` is exact for them. A pixel that reads an undefined entry is undefined; the other pixels of its quad are exact.

Palette store
-------------

The store holds 16 palettes of 256 entries. It is not reset and keeps its contents through a reset. It has one port, which makes exactly one access an edge, in this order of priority:

1. a load's row read, at the edges given above;
2. a *held write*, the write of an earlier palette-data beat that could not go in its own edge;
3. the write of the palette-data beat taken at the previous edge.

A palette-data beat taken at edge k therefore reaches the store at edge k+1, unless that edge is a row read or a held write is waiting. A write that cannot go becomes the held write, which goes at the first edge with no row read. Only one write can be held. If a row read meets both a held write and a new write, the new write becomes the held write and the earlier held write is lost. Two writes to the same block land in the order that the beats were taken, so the later beat's data stays.

Rules for the sender
--------------------

The texture cache keeps three rules. The reasons are given because each rule protects a resource of the design.

.. list-table::
   :header-rows: 1

   * - rule
     - reason
     - outcome when broken
   * - Commits are taken at least 256 cycles apart.
     - A load writes one entry a cycle and takes 256 cycles.
     - See below.
   * - At most 15 of any 16 consecutive cycles carry palette-data beats.
     - The store's single port gives one edge in every 16 to the load. The 16th cycle lets a held write drain before the next row read.
     - A write can be lost, as the priority list above gives. The first loss needs a row read that meets both a held write and a new write, for example 17 palette-data beats in a row across a row read.
   * - Every block of a palette is written before the commit that starts its load.
     - The load reads each row of the store once.
     - The load reads whatever the store holds at each row's read edge.

For a commit at edge n2 that follows a commit at edge n1 by d = n2 - n1 cycles with d < 256, the new commit stops the first load and starts its own, and swaps the buffers as usual. The buffer that becomes active then holds the first load's entries 0 to d-1, and entries d to 255 keep what that buffer held before. Entry e of the load started at edge n1 is taken by the partitions at edge n1+3+e for e < d and written at the next edge, into the buffer that was idle when the entry was taken. The formats that become active follow the partition registers below, so for d = 1 the formats from before the first load stay active, because no entry of that load has reached the loaded format yet.

Registers that can be seen at the ports
---------------------------------------

These registers decide the outcome of the cases above. They are listed so that a cycle-level model can follow them.

.. list-table::
   :header-rows: 1

   * - register
     - level
     - reset value
     - update
   * - pending configuration (palette, width, format)
     - top
     - 0, 1 bit, RGB565
     - at edge k+1 for a draw-format beat taken at edge k
   * - load configuration (palette, width, format)
     - top
     - 0, 1 bit, RGB565
     - at edge n+1 for a commit taken at edge n, from the pending configuration as it stands after edge n
   * - load entry counter
     - top
     - idle
     - starts at a commit, steps one entry an edge for 256 edges, restarted by the next commit
   * - held write (520 bits and a valid bit)
     - top
     - empty
     - as the store's priority list gives
   * - buffer select
     - partition
     - 0
     - flips at edge n+2 for a commit taken at edge n
   * - loaded format (width, format)
     - partition
     - 1 bit, RGB565
     - takes the format of each broadcast entry, at edge n+3+e for entry e
   * - active format (width, format)
     - partition
     - 1 bit, RGB565
     - takes the loaded format at edge n+2 for a commit taken at edge n

A quad taken at edge k is unpacked with the active format as it stands after edge k+1, reads the buffer that the select names after edge k+2, and carries its width and format down the pipeline with it. It reads the entries that buffer holds after edge k+2, since no write can reach the buffer that quads read in the two edges after that. Each broadcast entry carries, on ``pal_format``, the formats of the load it belongs to. A broadcast entry taken by the partitions at edge t is written into the buffer that the select does not name after edge t-1 (the idle buffer of that edge).

For every commit at least 256 cycles after the one before it, these rules reduce to the plain description in the previous sections.

Reset
-----

``rst_n`` is synchronous and active low. Its minimum length is 4 cycles (4 consecutive edges at which it is sampled low). The partitions take a copy of ``rst_n`` delayed by one register, so for a reset sampled low at edges a to b, the top is in reset at edges a to b and the partitions at edges a+1 to b+1. Two cycles clear the pipeline. The other two leave room in the reset distribution. After power-up the block must be reset before its first beat.

.. list-table::
   :header-rows: 1

   * - what
     - during and after reset
   * - beats
     - No beat is taken at an edge where ``rst_n`` is low. The first beat that can be taken is at edge b+1, the first with ``rst_n`` high.
   * - beats in flight
     - A quad taken at edge a-12 or earlier gives its result as usual, in cycle a-1 at the latest. Quads taken at edges a-11 to a-1 give no result. Commits and draw-format beats taken before edge a have no effect after the reset.
   * - ``east_valid``
     - Low from cycle a (the cycle after edge a) until the first result of a quad taken at or after edge b+1.
   * - ``east_data``
     - Holds its last value.
   * - configuration
     - Pending and load configurations, loaded and active formats and the buffer select return to their reset values, and any load stops.
   * - palette buffers
     - Undefined until loaded again (quads before the second commit after reset are undefined).
   * - palette store
     - Keeps its contents. At edge a the store port makes the access that it would make without reset. After edge a no write is held, so a write that would become or stay the held write at edge a is lost.

A commit after reset may load a palette that was written before the reset.

Partition ports
---------------

``ktex_pixel`` is a hardened partition. Its ports face the spine. They are listed for integration. The testbench checks the partitions through the top's ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and the delayed reset copy
   * - ``pix_valid``
     - in
     - 1
     - a quad's pixel is present
   * - ``pix_commit``
     - in
     - 1
     - a commit's place in the stream (never with ``pix_valid``)
   * - ``pix_data``
     - in
     - 164
     - tap words at ``32t+31:32t``, bit offsets at ``128+5t+4:128+5t``, U at ``155:148``, V at ``163:156``
   * - ``pal_valid``
     - in
     - 1
     - a broadcast entry is present
   * - ``pal_addr``
     - in
     - 8
     - entry number
   * - ``pal_data``
     - in
     - 32
     - entry
   * - ``pal_format``
     - in
     - 4
     - index width at ``1:0`` and entry format at ``3:2`` of the load, coded as in the draw-format beat
   * - ``res_valid``
     - out
     - 1
     - a filtered pixel is present
   * - ``res_data``
     - out
     - 40
     - the pixel, laid out as one pixel of the east bus
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

Partition p takes pixel p of a quad taken at edge k on ``pix_*`` at edge k+1, and a commit taken at edge n at edge n+1 with ``pix_commit`` high. Entry e of a load started at edge n arrives on ``pal_*`` at edge n+3+e. ``res_valid`` is taken by the top at edge k+11.

Scan
----

Every register is on one of 20 scan chains, 4 in the top and 4 in each partition (``scan_in[4p+7:4p+4]`` and ``scan_out[4p+7:4p+4]`` for partition p, bits 3:0 for the top). With ``scan_en`` high, each chain shifts one bit an edge of ``tclk``. The chains are inserted in layout and their order is given by the hand-off netlist. Scan flops of this library have an inverted output, so a chain can invert the data that it shifts. In the RTL ``scan_out`` is tied low. In the layout each ``scan_out`` bit passes an AND with ``scan_en`` beside its pin, so it stays low while ``scan_en`` is low. A scan shift can write the palette store and buffers, so after scan the block must be reset and its palettes written again.
