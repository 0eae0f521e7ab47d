Guardant-MVC interface specification
====================================

Guardant-MVC returns the three displaced vertices of one micro-triangle for
each request.  A request names a base triangle, a subdivision level and a
micro-triangle index.  The block finds each vertex in one of four cache banks,
computes missing vertices from the base triangle's descriptor and the
displacement store, and answers with the three vertices and the request's tag.
This page states what you see at the ports and in the ring registers.  A
testbench written from it needs no other document.

All buses are little-endian (bit 0 is the least significant bit).  Every port
is sampled on the rising edge of its clock.  A transfer on a valid/ready port
happens in a cycle in which both valid and ready are high at the edge.

Top-level ports
---------------

=================  =====  ====  ==========  ==================================================
Port               Dir    Bits  Clock       Meaning
=================  =====  ====  ==========  ==================================================
``clk``            in     1                 core clock, 0.909 ns
``rst_n``          in     1     async       core reset, active low
``ring_clk``       in     1                 ring clock, 10.000 ns, asynchronous to ``clk``
``ring_rst_n``     in     1     async       ring reset, active low
``req_valid``      in     1     ``clk``     request offered
``req_ready``      out    1     ``clk``     request accepted when high with ``req_valid``
``req_data``       in     128   ``clk``     request (see Request)
``rsp_valid``      out    1     ``clk``     response offered
``rsp_ready``      in     1     ``clk``     response taken when high with ``rsp_valid``
``rsp_data``       out    200   ``clk``     response (see Response)
``ld_valid``       in     1     ``clk``     load command offered
``ld_ready``       out    1     ``clk``     load command accepted
``ld_op``          in     2     ``clk``     load operation (see Load port)
``ld_addr``        in     9     ``clk``     load address
``ld_data``        in     128   ``clk``     load data
``ring_in``        in     24    ring_clk    ring frame in (see Control ring)
``ring_out``       out    24    ring_clk    ring frame out
``scan_en``        in     1                 scan shift enable
``scan_mode``      in     1                 scan test mode (reset synchronizers bypassed)
``scan_in``        in     31                one bit a chain (see Scan)
``scan_out``       out    31                one bit a chain (see Scan)
=================  =====  ====  ==========  ==================================================

In functional operation ``scan_en`` and ``scan_mode`` are held low.

Request
-------

================  ========  ===================================================
Field             Bits      Meaning
================  ========  ===================================================
``tri``           6:0       base triangle slot, 0 to 127
``edge0``         15:7      ID of edge 0 (corner 0 to corner 1)
``edge1``         24:16     ID of edge 1 (corner 1 to corner 2)
``edge2``         33:25     ID of edge 2 (corner 2 to corner 0)
``dir``           36:34     direction bit of edge 0, 1 and 2 (bit 34 is edge 0)
``level``         39:37     subdivision level L, 0 to 5; 6 and 7 are taken as 5
``index``         49:40     micro-triangle index; bits above 2L are ignored
``decimate``      52:50     decimation flag of edge 0, 1 and 2 (bit 50 is edge 0)
``tag``           63:53     request tag, returned with the response
reserved          127:64    ignored
================  ========  ===================================================

The requester keeps the tags of outstanding requests distinct.  A request is
outstanding from its acceptance until its response is taken.

Micro-triangle vertices
~~~~~~~~~~~~~~~~~~~~~~~

A point of the base triangle is given by integer barycentric coordinates
(u, v) on the finest grid, level 5, with w = 32 - u - v.  Corner 0 is
(0, 0), corner 1 is (32, 0) and corner 2 is (0, 32).

The index is decoded two bits a level, starting from the whole triangle
with vertices A = corner 0, B = corner 1, C = corner 2.  For k = 1 to L, the
digit d = ``index[2k-1:2k-2]`` selects one of the four children, where mAB,
mBC and mCA are the midpoints of the current edges:

=====  ====================
d      new (A, B, C)
=====  ====================
0      (A, mAB, mCA)
1      (mAB, B, mBC)
2      (mCA, mBC, C)
3      (mBC, mCA, mAB)
=====  ====================

Vertex 0, 1 and 2 of the micro-triangle are A, B and C after the last digit.
The step of level L is s = 32 >> L.

Classification and keys
~~~~~~~~~~~~~~~~~~~~~~~

Each vertex is classified by its (u, v):

==================================  ==============  ================================
Condition                           Class           Position p along the edge
==================================  ==============  ================================
(0, 0), (32, 0), (0, 32)            corner 0, 1, 2
v = 0, 0 < u < 32                   edge 0          p = u
u + v = 32, 0 < v < 32              edge 1          p = v
u = 0, 0 < v < 32                   edge 2          p = 32 - v
otherwise                           interior
==================================  ==============  ================================

Edge e runs from corner e to corner (e + 1) mod 3 in the triangle's own
winding.  Neighbours walk a shared edge in opposite directions, so every edge
has a canonical direction.  ``dir[e]`` = 0 says that the canonical start is
corner e, and 1 says that it is corner (e + 1) mod 3.  The canonical position
is t = p when ``dir[e]`` is 0, and t = 32 - p when it is 1.

Decimation.  When ``decimate[e]`` is set and an edge vertex of edge e has
an odd t / s, it collapses onto the coarser neighbour's vertex toward the
canonical start: t becomes t - s, and (u, v) becomes the point of edge e at
that canonical position.  If the new t is 0, the vertex is the canonical start
corner and is handled as that corner from here on.

Keys are 20 bits:

=========  ==============================================================
Class      key
=========  ==============================================================
interior   ``{1'b0, tri[6:0], u[5:0], v[5:0]}``
edge e     ``{1'b1, 3'b000, edge_e[8:0], 1'b0, t[5:0]}``
corner c   as a vertex of edge c at t = 0 when ``dir[c]`` is 0, else t = 32
=========  ==============================================================

A corner therefore has one entry for each edge that starts at it in the
winding of some triangle.  All copies hold identical bits, because a corner's
fill uses only the corner's own position, direction and displacement.

Bank and set
~~~~~~~~~~~~

Each key selects one bank (0 to 3) and one set (0 to 255):

=========  ================================================  ===================================================
Class      bank                                              set
=========  ================================================  ===================================================
interior   ``((u + 2v) mod 3 + tri[1:0]) mod 4``               ``{tri, 1'b0} ^ {2'b00, u} ^ {v, 2'b00}``
edge       ``(edge[1:0] + t[1:0] + t[3:2] + t[5:4]) mod 4``    ``edge[7:0] ^ {t, 2'b00} ^ {edge[8], 7'b0}``
=========  ================================================  ===================================================

Here ``edge`` and ``t`` are the key's fields.  The three vertices of a
micro-triangle whose vertices are all interior fall in three different banks.

Lines and replacement
~~~~~~~~~~~~~~~~~~~~~

Each set of a bank holds two lines.  A lookup hits when a valid line of its
set holds its key and the stored word has even parity.  A lookup that misses
while a fill for its key is in flight, not yet written and not closed by
invalidate-all, joins that fill and starts none of its own.  Any other miss
takes one of the bank's 12 miss registers and a victim line for its fill: an
invalid line first (either one when both are invalid), otherwise the least
recently used line, and never a line whose miss register is still busy.  The
victim line is invalid from the lookup that takes its miss register, so its
old key misses and its parity is not checked.  A miss register is busy from
the lookup that takes it until its completion has been sent, also after
invalidate-all has closed it.  A hit and an installed fill make their line the
most recently used.

A bank takes lookups in the order received.  When a lookup misses and finds
every miss register busy, or both lines of its set held by busy registers, the
bank stops and reads that lookup again after its next completion has been
sent.  The lookups behind it wait, hits included.

Response
--------

============  ==========  ==========================================
Field         Bits        Meaning
============  ==========  ==========================================
``tag``       10:0        the request's tag
``vertex0``   73:11       vertex 0: x in 20:0, y in 41:21, z in 62:42
``vertex1``   136:74      vertex 1, same layout
``vertex2``   199:137     vertex 2, same layout
============  ==========  ==========================================

Coordinates are 21-bit two's-complement integers.  Each vertex is the value
that the fill arithmetic below gives for its key.

Ordering.  Responses may leave out of request order.  Among requests whose
three vertices are complete, the one accepted first is sent first.  A request
whose vertices all hit can therefore pass an earlier one whose lookup waits in
a stalled or busy bank.

Latency and throughput.  A request whose three vertices hit, in distinct
banks, with no fill into those banks and no other traffic, has
``rsp_valid`` high 7 cycles after the edge at which it was accepted.  The
bound is 8.  A stream of such requests, with ``rsp_ready`` held high, is
accepted and answered at one request per cycle.  Two vertices in one bank, or
a fill written into a bank, cost that bank one cycle.  Equal keys within one
request are looked up separately.

Back-pressure.  The block holds up to 16 requests.  ``req_ready`` is low
while no slot is free.  ``rsp_valid`` stays high, with ``rsp_data`` stable,
until the response is taken.

Load port
---------

The L1 writes the descriptor table and the displacement store, and issues
invalidate-all, through ``ld_``.  Loads are carried out in the order accepted.
``ld_ready`` is the AND of two registers and changes only just after a rising
edge of ``clk``.  With no fill in the fill server, a load is accepted in every cycle.
A descriptor beat 2, displacement load or invalidate-all accepted while a fill
is in the fill server is followed by one cycle with ``ld_ready`` low, so that a
fill read waits at most one cycle for each load.

=========  ==================  =====================================================
``ld_op``  ``ld_addr``         action
=========  ==================  =====================================================
0          ``{slot[6:0], b}``  descriptor beat b (0 to 2) of slot; b = 3 is ignored
1          ``pair[8:0]``       displacement words 2·pair (``ld_data[63:0]``) and
                               2·pair + 1 (``ld_data[127:64]``)
2          ignored             invalidate-all
3          ignored             no operation
=========  ==================  =====================================================

Descriptor beats 0 and 1 are held in a gathering buffer.  Beat 2 writes
``{ld_data, beat 1, beat 0}`` to the slot in one cycle, so a fill never sees
half a descriptor.  Beats 0 and 1 of one descriptor must be loaded before its
beat 2 and carry the same slot.  The buffer keeps its last contents.  A core
reset clears it.

Descriptor (384 bits)
~~~~~~~~~~~~~~~~~~~~~

==================  =========  ===============================================
Field               Bits       Meaning
==================  =========  ===============================================
corner c            120c+119:  position x, y, z (21 bits each, 62:0 of the
                    120c       block) and direction dx, dy, dz (19 bits each,
                               119:63 of the block), two's complement
``disp_base``       372:360    value index of the triangle's first sample
``disp_level``      375:373    sample grid level Ld; 6 and 7 are taken as 5
``disp_shift``      379:376    right shift of the displacement product
reserved            383:380    ignored
==================  =========  ===============================================

Displacement store
~~~~~~~~~~~~~~~~~~

The store holds 1024 words of 64 bits, 5120 values in all.  Value q is
bits ``11·(q mod 5) + 10 : 11·(q mod 5)`` of word q / 5, an 11-bit unsigned
number.  Bits 63:55 of each word are ignored.

Invalidate-all
~~~~~~~~~~~~~~

The cache is not coherent with loads by itself.  Invalidate-all is ordered
after every load accepted before it, and clears every line of every bank.  A
request accepted in any cycle after the one in which invalidate-all is
accepted never sees a line installed before it, and never joins a fill that
was in flight when it was accepted.  Fills in flight at the invalidate are
delivered to the requests that wait for them but are not installed.

The L1 must follow two rules, because the block does not check them:

* After reloading a slot's descriptor or any displacement word that the slot
  uses, issue invalidate-all before any request names that slot again.
* Overwrite a slot's descriptor or displacement words only after the
  responses to all requests naming that slot have been taken.  A fill that is
  still waiting to read the descriptor would otherwise mix two triangles in one
  response.

The loaded data must give a vertex that several triangles share the same
position, direction and displacement in each of them.  Shared edge vertices
and corners then have identical bits in every copy.

Fill arithmetic
---------------

A missing vertex is computed from the request's triangle.  The vertex's three
weights (w0, w1, w2) and the corners that they apply to are:

=========  =========================================  =========================
Class      slot 0, 1, 2 corners                       weights
=========  =========================================  =========================
interior   0, 1, 2                                    (32 - u - v, u, v)
edge e     canonical start, canonical end, the third  (32 - t, t, 0)
corner c   c, (c + 1) mod 3, (c + 2) mod 3            (32, 0, 0)
=========  =========================================  =========================

Here (u, v) and t are the vertex's position after decimation.  The
displacement sample is taken at that (u, v) in the request's triangle:

* n = 1 << Ld, u' = u >> (5 - Ld), v' = v >> (5 - Ld)
* q = (``disp_base`` + v'·(n + 1) + u') mod 5120, and d is value q.

For each axis a (x, y, z), with P and D the slot corners' positions and
directions:

* B = (w0·P0 + w1·P1 + w2·P2 + 16) >>> 5 (21 bits)
* D = (w0·D0 + w1·D1 + w2·D2 + 16) >>> 5 (19 bits)
* O = (d · D) >>> ``disp_shift``
* the coordinate is (B + O) mod 2^21, as a two's-complement number.

The sums are exact and ``>>>`` is an arithmetic shift that rounds toward
minus infinity.  An edge vertex uses only its two endpoints in canonical
order, so both neighbours compute identical bits.

Each bank stores a vertex as ``{parity, z, y, x}``, with even parity over
the 64 bits.  A stored word whose parity is odd is not used: the lookup is
handled as a miss, the line's valid bit is cleared at once, that way becomes
the victim of the refill, and the bank's parity-error count rises by one.
The error counts once, at the compare that finds it, also when that lookup
then stalls and is read again.

Control ring
------------

The ring runs on ``ring_clk`` from ``ring_in`` through node 0 (the top) and
nodes 1 to 4 (banks 0 to 3) to ``ring_out``.  Each node delays every frame by
one ``ring_clk`` cycle, so a frame leaves 5 cycles after it enters.

==========  =======  ===============================================
Field       Bits     Meaning
==========  =======  ===============================================
``valid``   23       frame holds a command
``write``   22       1 write, 0 read
``node``    21:19    addressed node, 0 to 4; 5 to 7 address nobody
``reg``     18:16    register number
``data``    15:0     write data, or read data on the way out
==========  =======  ===============================================

The four banks are identical, so a node knows its place only by the frames
that reach it.  Every node subtracts 1 from the ``node`` field of every frame,
modulo 8, and takes a valid frame whose field is 0 on arrival.  A frame for
node n therefore leaves ``ring_out`` with ``node`` equal to (n - 5) mod 8, and
nothing else changes, except that a read frame taken by a node leaves with
``data`` replaced by the register's value.  A write frame taken by a node
updates the register.

===  ================  =====  ===================================================
Reg  Name              Type   Contents
===  ================  =====  ===================================================
0    ``CTRL``          RW     bit 0 ``inject_parity``, bit 1 ``clear_counters``
1    ``STATUS``        R, W   bit 0 snapshot busy, bit 1 core in reset; a write starts a snapshot
2    ``COUNT0``        R      snapshot of counter 0
3    ``COUNT1``        R      snapshot of counter 1
4    ``COUNT2``        R      snapshot of counter 2
5    ``COUNT3``        R      snapshot of counter 3
6    ``COUNT4``        R      snapshot of counter 4
7    reserved          R      reads 0
===  ================  =====  ===================================================

Unused bits read 0.  ``inject_parity`` exists in the bank nodes only and reads 0
in node 0.

=====  ===========================  ==============================
Count  Bank node (1 to 4)           Top node (0)
=====  ===========================  ==============================
0      lookups                      requests accepted
1      hits                         responses taken
2      misses                       fill records broadcast
3      fills delivered              loads accepted
4      parity errors, saturating    invalidates accepted
=====  ===========================  ==============================

Counters are 16 bits and count on ``clk``.  Every counter wraps except
counter 4 of a bank node, which from release 1.3 stops at 0xFFFF (up to
release 1.2 it wraps as well).  It then reads 0xFFFF until ``clear_counters``
or a core reset clears it, so that value means 65,535 or more parity errors
since the last clear.  No counter counts more than once a cycle, and the
difference of two snapshots of a wrapping counter is exact when they are
taken less than 65,536 ``clk`` cycles (59.6 us at 909 ps) apart.

A lookup counts once, when it ends as a hit or a miss (a replayed lookup is
not counted again).  A miss is any lookup that is not a hit, secondary misses
and parity errors included.  A fill counts when its completion is sent,
installed or not.  At the top, counter 2 counts fill records (invalidate
records are counted by counter 4), and counter 3 counts every accepted load
with ``ld_op`` 0 or 1, beat 3 included.  A no-operation load is not counted.
While the synchronized ``clear_counters`` is high the node's counters are held
at 0.

Snapshot.  A write to ``STATUS`` starts a snapshot unless one is busy.  The
node copies all five counters in one ``clk`` cycle into its ``COUNT``
registers through a four-phase request and acknowledge, and clears busy.  A
``STATUS`` read that the node takes 6 or more ``ring_clk`` cycles after it
took the write finds busy clear and the new counts.  A ``STATUS`` write taken
while ``STATUS`` bit 1 reads 1 leaves busy clear and all five ``COUNT``
registers at 0 for every read until the next snapshot.

Parity injection.  While the synchronized ``inject_parity`` of a bank is high,
every vertex word that the bank writes is stored with inverted parity.  The
vertex delivered with the fill is the correct one.  The bit reaches the core
clock through a two-stage synchronizer, so allow 4 ``clk`` cycles after the
frame has passed the node.

Resets
------

Each domain has one reset synchronizer at the top, asserted at once and
released on the third rising edge of its clock after the reset input rises.

Core reset alone (``rst_n`` low).  Every request, response and fill in
progress is dropped, all lines and miss registers are cleared, a partly
gathered descriptor is dropped and the top and bank counters clear.  A load
accepted while ``ld_ready`` is high still takes effect (section Resets in
mid-traffic).  The descriptor table and displacement store keep their
contents.  ``req_ready`` and ``rsp_valid`` fall as soon as ``rst_n`` falls,
without waiting for an edge of ``clk``, and are low at every rising edge of
``clk`` at which ``rst_n`` is low.  ``ld_ready`` falls after the second or the
third rising edge of ``clk`` after ``rst_n`` falls (the second in simulation)
and stays low until the release.  From power-up with ``rst_n`` low it is
unknown until the second rising edge of ``clk``, and a load accepted at the
first or second edge takes effect.  ``req_ready`` and
``ld_ready`` are high at the ninth rising edge of ``clk`` after ``rst_n``
rises, or earlier.  The ring keeps running.  Its registers keep their values,
``STATUS`` bit 1 reads 1 from at most 4 ``ring_clk`` cycles after ``rst_n``
falls until at most 4 after the core leaves reset, and a snapshot then gives
zeros.

Ring reset alone (``ring_rst_n`` low).  Frames in flight are lost.
``ring_out`` falls to 0 as soon as ``ring_rst_n`` falls, without waiting for
an edge of ``ring_clk``, and stays 0 while it is low.  ``CTRL`` and the
``COUNT`` registers clear, so parity injection and counter clearing stop.
``CTRL`` is undefined until a ring reset has been applied with ``ring_clk``
running.  A snapshot in progress is abandoned.  After release a node starts
its next snapshot only once the core side's acknowledge has fallen.  Frames
that enter while the ring is in reset are lost.  The core keeps running, and
its counters keep counting.

Where requests meet
-------------------

The table gives the outcome wherever two requests, loads, fills or ring
accesses can meet on one key, set, memory or register.  Where it says that the
order is free, a testbench must accept either result.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - one key in flight twice (two requests, or two vertices of one request)
     - Both receive the same vertex.  A lookup whose key has a fill in flight
       joins that fill and counts as a miss, up to the cycle in which the
       fill is written.  Later lookups find the installed line.  One fill
       therefore serves both, unless the line is evicted or invalidated in
       between.  The two responses leave by the ordering rule of section
       Response.
   * - a hit on another key while a fill is in flight in the same bank
     - The hit answers without waiting for the fill.
   * - a lookup and a fill on one set
     - The fill's write takes the bank's read cycle, and the lookup is read
       one cycle later.  A lookup of the fill's key joins the fill or hits the
       new line.  The write changes only the fill's own line, and a lookup of
       another key sees the set's other line as it was.
   * - a hit and a fill that overlap on one set
     - Both make their line the most recently used.  They overlap when the
       hit's result leaves ``rs_`` in one of the two cycles before the fill's
       completion, and which of the two updates comes last is then free.
       Otherwise the later of the two updates comes last.
   * - both lines of a set held by busy miss registers, and a third key
     - The bank stalls until its next completion has been sent, then reads
       the lookup again.  Every lookup behind it waits, hits included.
   * - every miss register of a bank busy, and a new key
     - The bank stalls in the same way.
   * - two vertices of one request in one bank
     - They are looked up in successive cycles.
   * - a load and a fill read of the same memory
     - The load takes the memory's cycle and the read waits one cycle, at
       most one cycle for each load (section Load port).
   * - a descriptor or displacement load and a fill that reads the same
       descriptor or word
     - The read returns the whole descriptor or word as one write left it,
       either the old or the new one, never part of each.  Which one is free,
       and one fill can combine an old descriptor with a new displacement
       word.  The loading rules of section Invalidate-all keep both cases out
       of every response.
   * - invalidate-all and misses in flight
     - Every miss register that is live when the banks receive invalidate-all
       is closed and takes no further lookups.  Its fill is delivered and
       counted but not installed, and its line stays out of victim choice
       until its completion has been sent.  A fill written in the cycle in
       which invalidate-all arrives is not installed either.
   * - a request and invalidate-all
     - A request accepted in any cycle after the one in which invalidate-all
       is accepted is handled as section Invalidate-all states.  A request
       accepted in that cycle or earlier may hit an old line or join an old
       fill, or may not, and its own fill may be installed or not.  Which one
       is free.
   * - a ring read during a core reset
     - ``STATUS`` bit 1 reads 1, ``CTRL`` keeps its value and the ``COUNT``
       registers keep their last snapshot.
   * - a snapshot and a core reset
     - A snapshot started while ``STATUS`` bit 1 reads 1 completes at once
       (section Control ring).  One in progress when the core reset starts
       also completes, and busy clears.  Its ``COUNT`` registers then hold
       either the counts that the core side copied or zeros.  Which one is
       free.

Resets in mid-traffic
~~~~~~~~~~~~~~~~~~~~~

A core reset ends every request in flight.  No response is sent for a request
accepted before ``rst_n`` falls, and a response on offer is withdrawn, so the
requester can treat every outstanding tag as free.  Every load accepted while
``ld_ready`` is high takes effect, also one accepted at an edge after ``rst_n``
has fallen, because the load path is reset one cycle after ``ld_ready`` falls.
Only a partly gathered descriptor is lost: a beat 2 accepted after the release
without new beats 0 and 1 writes zeros in their place.  Fills in flight are
dropped and nothing is installed.  After the release, the first request and
the first load offered while ``req_ready`` or ``ld_ready`` is high are
accepted and handled like any other, and every lookup misses until lines are
installed again.

A ring reset ends every frame in flight, and a read caught by it returns no
frame.  Requests, loads and responses go on undisturbed, and the counters keep
counting.  Frames that enter ``ring_in`` from the eighth rising edge of
``ring_clk`` after ``ring_rst_n`` rises are handled like any other, and an
earlier one may be lost.

Scan
----

Shift mode holds ``scan_en`` and ``scan_mode`` high, with both clocks at
10 ns.  There are 31 chains, kept apart by clock domain and by level.  Bit n
of ``scan_in`` enters the chain that leaves at bit n of ``scan_out``.  The top
has ten ``clk`` chains and one ``ring_clk`` chain of its own, on bits 0 to 10.
Each bank has four ``clk`` chains and one ``ring_clk`` chain, numbered 0 to 4
inside the partition, and bank b takes bits 11 + 5b to 15 + 5b in that order.

=====  ===========  ============  =====
Bit    Level        Clock         Chain
=====  ===========  ============  =====
0      top          ``clk``       0
1      top          ``clk``       1
2      top          ``clk``       2
3      top          ``clk``       3
4      top          ``clk``       4
5      top          ``clk``       5
6      top          ``clk``       6
7      top          ``clk``       7
8      top          ``clk``       8
9      top          ``clk``       9
10     top          ``ring_clk``  10
11     ``u_bank0``  ``clk``       0
12     ``u_bank0``  ``clk``       1
13     ``u_bank0``  ``clk``       2
14     ``u_bank0``  ``clk``       3
15     ``u_bank0``  ``ring_clk``  4
16     ``u_bank1``  ``clk``       0
17     ``u_bank1``  ``clk``       1
18     ``u_bank1``  ``clk``       2
19     ``u_bank1``  ``clk``       3
20     ``u_bank1``  ``ring_clk``  4
21     ``u_bank2``  ``clk``       0
22     ``u_bank2``  ``clk``       1
23     ``u_bank2``  ``clk``       2
24     ``u_bank2``  ``clk``       3
25     ``u_bank2``  ``ring_clk``  4
26     ``u_bank3``  ``clk``       0
27     ``u_bank3``  ``clk``       1
28     ``u_bank3``  ``clk``       2
29     ``u_bank3``  ``clk``       3
30     ``u_bank3``  ``ring_clk``  4
=====  ===========  ============  =====

The layout must keep every chain at 1,100 flops or fewer, so that a load takes
at most 1,100 shift cycles (11 us at 10 ns), and the chains of one clock in one
level within 2% of each other in length.

Scan flops hold the complement of the functional value on their outputs, so a
chain shifts an inverted copy for each odd number of cells.

Partition interface
-------------------

Each bank partition, ``gmvc_bank``, has the ports below.  Every port is
driven by a flop and captured by a flop, on both sides of the boundary.

==============  ====  =====  =====================================================
Port            Bits  Dir    Meaning
==============  ====  =====  =====================================================
``clk``         1     in     core clock
``ring_clk``    1     in     ring clock
``rst_n``       1     in     synchronized core reset, pipelined, timed
``ring_rst_n``  1     in     synchronized ring reset, pipelined, timed
``lk_valid``    1     in     lookup
``lk_key``      20    in     vertex key
``lk_fill``     43    in     fill context (below)
``lk_slot``     4     in     response slot of the request
``lk_vtx``      2     in     vertex number in the request
``lk_credit``   1     out    one input-queue entry freed
``rs_valid``    1     out    result
``rs_kind``     2     out    0 hit, 1 miss (wait for ``rs_mshr``), 2 fill completion
``rs_slot``     4     out    slot (hit, miss)
``rs_vtx``      2     out    vertex number (hit, miss)
``rs_mshr``     4     out    miss register (miss, completion)
``rs_vertex``   63    out    vertex (hit, completion)
``ms_valid``    1     out    miss request
``ms_mshr``     4     out    miss register
``ms_key``      20    out    key
``ms_fill``     43    out    fill context
``ms_credit``   1     in     one fill-server queue entry freed
``fl_valid``    1     in     fill record
``fl_record``   418   in     fill record, bits 417:0 (bits 447:418 are reserved zero)
``ring_in``     24    in     ring frame from the previous node
``ring_out``    24    out    ring frame to the next node
``scan_en``     1     in     scan shift enable
``scan_mode``   1     in     scan test mode
``scan_in``     5     in     chains 0 to 3 ``clk``, chain 4 ``ring_clk``
``scan_out``    5     out    chains 0 to 3 ``clk``, chain 4 ``ring_clk``
==============  ====  =====  =====================================================

The fill context, formed at the intake, carries what the fill server needs:

=========  ======  ================================================
Field      Bits    Meaning
=========  ======  ================================================
``tri``    6:0     base triangle slot
``c0``     8:7     corner in slot 0
``c1``     10:9    corner in slot 1
``c2``     12:11   corner in slot 2
``w0``     18:13   weight of slot 0
``w1``     24:19   weight of slot 1
``w2``     30:25   weight of slot 2
``u``      36:31   sample position u
``v``      42:37   sample position v
=========  ======  ================================================

The fill record is broadcast to all four banks.  Bits 447:418 are reserved
and not carried.

==========  =========  ================================================
Field       Bits       Meaning
==========  =========  ================================================
slot k      120k+119:  corner data of slot k, in the descriptor's corner
            120k       layout
``w0``      365:360    weight of slot 0
``w1``      371:366    weight of slot 1
``w2``      377:372    weight of slot 2
``disp``    388:378    displacement value d
``shift``   392:389    ``disp_shift``
``mshr``    396:393    miss register
``op``      397        0 fill, 1 invalidate-all (every bank)
``key``     417:398    the key being filled
==========  =========  ================================================

The four banks are identical and do not know their number.  A fill record
belongs to the bank with a live miss register ``mshr`` waiting for ``key``.
Every key maps to exactly one bank, so no other bank can match it.

Protocol between the banks and the top:

* The crossbar holds a credit for each of the 8 entries of a bank's input
  queue and sends a lookup only with a credit in hand.  ``lk_credit`` returns
  one.  The bank's queue of 4 entries in the fill server works the same way
  with ``ms_credit``.
* A bank answers each lookup once on ``rs_``: a hit, or a miss that names the
  miss register whose completion will carry the vertex.  ``rs_mshr`` and
  ``ms_mshr`` carry the register's number, 0 to 11.  A completion is sent
  exactly once for each miss register that was allocated.
* One bank's results reach the top in the order sent.  Fill records for one
  bank's miss registers may arrive in any order.  A miss register is reused
  only after its completion has been sent.
* Invalidate-all clears every valid bit of the bank and closes every live miss
  register.  A closed register takes no secondary miss, and its fill is
  delivered but not written.  Its line stays out of victim choice until its
  completion has been sent.
