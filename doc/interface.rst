.. ======================================================================
.. interface.rst : ports, formats and ordering rules of Neuquen-HJE
.. ======================================================================

=====================================
Neuquen-HJE interface specification
=====================================

1 Overview
==========

Neuquen-HJE takes key columns on the input stream ``s_axis``, keeps a
build table of up to 4,096 rows in four partitions, and returns one
(probe row, build row) pair for every probe row whose key equals a build
key, on the output stream ``m_axis``. All functional ports are
synchronous to the rising edge of ``clk``. The test ports are described
in section 8.

The sizing parameter is ``WAYS = 4``. Every number below assumes it.

2 Ports
=======

The top-level ports are listed in the table below. Directions are seen
from the block.

+-------------------+-----+-----+--------------------------------------------------+
| Port              | Dir | Bits| Function                                         |
+===================+=====+=====+==================================================+
| clk               | in  | 1   | core clock, 1.1 GHz (0.909 ns)                   |
+-------------------+-----+-----+--------------------------------------------------+
| rst_n             | in  | 1   | core reset, active low, asynchronous at the pin  |
+-------------------+-----+-----+--------------------------------------------------+
| s_axis_tdata      | in  | 256 | input beat                                       |
+-------------------+-----+-----+--------------------------------------------------+
| s_axis_tvalid     | in  | 1   | input beat valid                                 |
+-------------------+-----+-----+--------------------------------------------------+
| s_axis_tready     | out | 1   | input beat accepted when high with tvalid        |
+-------------------+-----+-----+--------------------------------------------------+
| s_axis_tlast      | in  | 1   | last beat of a packet                            |
+-------------------+-----+-----+--------------------------------------------------+
| s_axis_tuser      | in  | 1   | the beat is a configuration beat                 |
+-------------------+-----+-----+--------------------------------------------------+
| m_axis_tdata      | out | 256 | four pairs                                       |
+-------------------+-----+-----+--------------------------------------------------+
| m_axis_tkeep      | out | 32  | valid bytes, eight per pair                      |
+-------------------+-----+-----+--------------------------------------------------+
| m_axis_tvalid     | out | 1   | output beat valid                                |
+-------------------+-----+-----+--------------------------------------------------+
| m_axis_tready     | in  | 1   | output beat taken when high with tvalid          |
+-------------------+-----+-----+--------------------------------------------------+
| m_axis_tlast      | out | 1   | last beat of an output packet                    |
+-------------------+-----+-----+--------------------------------------------------+
| m_axis_tuser      | out | 2   | status flags, valid on tlast beats only          |
+-------------------+-----+-----+--------------------------------------------------+
| tck               | in  | 1   | TAP clock, 25 MHz, asynchronous to clk           |
+-------------------+-----+-----+--------------------------------------------------+
| tms               | in  | 1   | TAP mode select                                  |
+-------------------+-----+-----+--------------------------------------------------+
| tdi               | in  | 1   | TAP data in                                      |
+-------------------+-----+-----+--------------------------------------------------+
| tdo               | out | 1   | TAP data out, changes on the falling edge of tck |
+-------------------+-----+-----+--------------------------------------------------+
| trst_n            | in  | 1   | TAP reset, active low, asynchronous              |
+-------------------+-----+-----+--------------------------------------------------+
| scan_en           | in  | 1   | scan shift enable, qualified by SCAN_MODE        |
+-------------------+-----+-----+--------------------------------------------------+
| scan_in           | in  | 32  | scan chain inputs                                |
+-------------------+-----+-----+--------------------------------------------------+
| scan_out          | out | 32  | scan chain outputs                               |
+-------------------+-----+-----+--------------------------------------------------+

Both streams follow AXI4-Stream. A beat transfers on a rising edge of
``clk`` at which ``tvalid`` and ``tready`` are both high. ``s_axis_tready``
never depends combinationally on ``s_axis_tvalid``, and
``m_axis_tvalid``, once high, stays high with stable data until the beat
is taken.

3 Input stream
==============

3.1 Packets
-----------

The input is a sequence of packets, each ending with a beat that has
``s_axis_tlast`` high. A packet is either a configuration packet, which
is exactly one beat with ``s_axis_tuser`` high, or a data packet, whose
beats all have ``s_axis_tuser`` low.

3.2 Configuration beat
----------------------

A configuration beat sets the fields below. They apply to every data
packet that follows until the next configuration beat.

+---------+-------------+-----------------------------------------------------------+
| Bits    | Field       | Meaning                                                   |
+=========+=============+===========================================================+
| 4:0     | key_width   | key width minus one (0 gives 1-bit keys, 31 gives 32-bit) |
+---------+-------------+-----------------------------------------------------------+
| 5       | encoding    | 0: bit-packed keys, 1: run-length pairs                   |
+---------+-------------+-----------------------------------------------------------+
| 6       | phase       | 0: build, 1: probe                                        |
+---------+-------------+-----------------------------------------------------------+
| 7       | clear       | 1: clear the table and the status flags                   |
+---------+-------------+-----------------------------------------------------------+
| 8       | set_base    | 1: load the row counter from base_row                     |
+---------+-------------+-----------------------------------------------------------+
| 9       | reserved    | must be 0 in release 1.1, ignored in release 1.2          |
+---------+-------------+-----------------------------------------------------------+
| 31:10   | reserved    | must be 0                                                 |
+---------+-------------+-----------------------------------------------------------+
| 63:32   | base_row    | row number of the next item, loaded when set_base is 1    |
+---------+-------------+-----------------------------------------------------------+
| 95:64   | item_count  | items (keys or pairs) in each following data packet       |
+---------+-------------+-----------------------------------------------------------+
| 255:96  | reserved    | must be 0                                                 |
+---------+-------------+-----------------------------------------------------------+

After ``rst_n`` the fields hold key_width 31 (32-bit keys), encoding 0,
phase 0 (build), item_count 8, and the row counter is 0.

A configuration beat with ``s_axis_tlast`` low or a reserved bit set is
a bad configuration beat. It is dropped alone and sets the format error
flag, and the next beat starts a new packet. A configuration beat that
arrives before the data packet in progress has ended is a late
configuration beat. It closes that packet as if the previous beat had
had tlast, sets the format error flag, and is then applied. Inside a
data packet a bad configuration beat also closes the packet, as a late
one does.

In release 1.1 bit 9 is reserved like bits 31:10. Release 1.2 ignores
it, because the accelerator's driver sets it on the last configuration
beat of a query. In release 1.2 a beat with bit 9 set and every other
reserved bit 0 is applied as usual and sets no flag, and a beat with bit
9 and any other reserved bit set is still a bad configuration beat.

3.3 Data packets
----------------

A data packet carries exactly ``item_count`` items, bit-packed from bit
0 of its first beat upwards. Item ``i`` occupies bits ``i*S`` to
``i*S+S-1`` of the packet, where bit ``256*b + j`` is bit ``j`` of beat
``b``. Items may straddle beats.

+----------------+----------------+---------------------------------------------+
| Encoding       | Item size S    | Item layout, from the lowest bit            |
+================+================+=============================================+
| bit-packed     | W              | key (W bits)                                |
+----------------+----------------+---------------------------------------------+
| run-length     | W + 16         | key (W bits), then length (16 bits)         |
+----------------+----------------+---------------------------------------------+

``W`` is key_width plus one. A key is zero-extended to 32 bits. A
run-length pair stands for ``length`` consecutive rows with the same
key. A pair with length 0 stands for no row and is skipped.

The decoder stops at ``item_count`` items and discards the remaining
bits of the packet up to tlast. A packet that ends before
``item_count`` items keeps the items it carried and sets the format
error flag. A packet with item_count 0 carries no item.

3.4 Rows
--------

Every row has a 32-bit row number from the row counter. Each bit-packed
key takes the next row number, and each run-length pair takes
``length`` consecutive numbers. The counter runs on across packets and
wraps at 2^32. It is loaded by a configuration beat with set_base high.

3.5 Build phase
---------------

In the build phase every row is inserted on its own, with its row
number as the build row, and repeats are not merged. A run-length pair
inserts its first ``min(length, WAYS)`` rows and counts the remaining
rows as overflow: they set the overflow flag, and the row counter still
advances by the full length.

An insert goes to the partition and set chosen by the key's hash
(section 5) and takes the lowest-numbered free way. An insert into a
set whose ways are all valid is dropped and sets the overflow flag. A
key may be inserted several times, and every copy matches.

3.6 Probe phase
---------------

In the probe phase consecutive rows of one packet with the same key form
a run. A run ends when the key changes or the packet ends, and never
otherwise: an input pause of any length leaves it open. Every run costs
exactly one table lookup, whatever its length.

For every build row B whose key equals the run's key, and every probe
row P of the run, one pair (P, B) is sent. The lookup is sent when the
run opens, and pairs for the rows already counted are sent before the
run closes, so that a long run starts to return pairs at once.

4 Output stream
===============

4.1 Beats
---------

Each output beat carries up to four pairs. Pair ``k`` occupies
``m_axis_tdata[64*k+63 : 64*k]``, with the probe row in the lower 32
bits and the build row in the upper 32 bits, and is valid when
``m_axis_tkeep[8*k+7 : 8*k]`` is all ones. The valid pairs of a beat
always fill slots 0 upwards, so tkeep is 0, 0xFF, 0xFFFF, 0xFFFFFF or
0xFFFFFFFF.

4.2 Packets and status
----------------------

Every data packet, build or probe, gives exactly one output packet,
which ends with a beat that has ``m_axis_tlast`` high. That beat
carries the packet's last pairs, or no pair (tkeep 0) when none is
left. A build packet gives a single beat with tkeep 0 and tlast high.
Configuration packets and table clears give no output.

The output packets come in the order of the input data packets. Within
one output packet the order of the pairs is free, and so is the way they
are spread over beats.

``m_axis_tuser`` is 0 on beats without tlast. On a tlast beat it
carries the status flags as they stood when the input packet's last
item had been processed. A short packet's own format error is in its
status. The error of a late configuration beat that closes a complete
packet shows from the next packet on.

+------+----------------+---------------------------------------------------------+
| Bit  | Flag           | Set by                                                  |
+======+================+=========================================================+
| 0    | overflow       | a dropped insert, or run-length build rows past WAYS    |
+------+----------------+---------------------------------------------------------+
| 1    | format_error   | a bad configuration beat, a short packet, a late config |
+------+----------------+---------------------------------------------------------+

Both flags are sticky. They are cleared by ``rst_n`` and by a
configuration beat with clear high.

5 Table and hash
================

The table has four partitions of 256 sets of ``WAYS`` entries. Each
entry holds a 32-bit key and a 32-bit build row. The partition and set
of a key ``x`` come from the 10-bit hash ``h``::

    h[9:0]    = x[9:0] ^ x[19:10] ^ x[29:20] ^ {8'b0, x[31:30]}
    partition = h[1:0]
    set       = h[9:2]

Consecutive keys therefore go to the four partitions in turn.

A configuration beat with clear high empties the table. The clear takes
effect in order with the inserts and probes around it: items of packets
before the configuration beat see the old table, and items after it see
an empty one.

6 Ordering and shared resources
===============================

The rules below give the outcome wherever two requests meet on one key,
set or resource.

+---------------------------------------------+-------------------------------------------------------+
| Case                                        | Outcome                                               |
+=============================================+=======================================================+
| insert, then a probe of the same key in a   | the probe sees the insert                             |
| later packet                                |                                                       |
+---------------------------------------------+-------------------------------------------------------+
| probe, then an insert of the same key in a  | the probe does not see the insert                     |
| later packet                                |                                                       |
+---------------------------------------------+-------------------------------------------------------+
| two inserts of one key                      | both are kept, in the lowest free ways in input order |
+---------------------------------------------+-------------------------------------------------------+
| clear with requests in flight               | requests before the clear see the old table, those    |
|                                             | after it an empty one                                 |
+---------------------------------------------+-------------------------------------------------------+
| two run results that need one context       | both are expanded, one after the other; the order of  |
| memory in the same cycle                    | their pairs in the packet is free                     |
+---------------------------------------------+-------------------------------------------------------+
| pairs of one packet                         | any order, all before the packet's tlast beat         |
+---------------------------------------------+-------------------------------------------------------+
| output packets                              | in input packet order                                 |
+---------------------------------------------+-------------------------------------------------------+

7 Resets
========

``rst_n`` resets the core. Its assertion and release pass through a
two-stage synchronizer and one distribution register, so the core
enters and leaves reset three or four ``clk`` cycles after the pin
changes. While the core is in reset
``s_axis_tready`` and ``m_axis_tvalid`` are low, no beat is accepted,
the table is empty, the flags are clear and the configuration holds
its reset values. Beats in flight are lost. ``s_axis_tready`` rises
within eight cycles after the core leaves reset, and the first beat
accepted then is processed like any other. A core reset leaves the TAP
as it is.

``trst_n`` resets the TAP to Test-Logic-Reset with IDCODE selected and
leaves the core alone, unless SCAN_MODE or MBIST_RUN was the current
instruction (section 8.3). After power-up ``rst_n`` and ``trst_n`` must
be low together at least once, which clears the TAP's records of the
test modes. ``tck`` need not run for the core to leave reset.

8 Test
======

8.1 TAP instructions
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The
block has no boundary register. Capture-IR loads 0b0001. Codes that the
table below does not list select BYPASS.

+-----------+------+-----------+-------------------------------------------------------+
| Name      | Code | DR width  | Data register                                         |
+===========+======+===========+=======================================================+
| IDCODE    | 0x1  | 32        | identification code, fields in the table below        |
+-----------+------+-----------+-------------------------------------------------------+
| SCAN_MODE | 0x4  | 1         | bypass bit; test mode is on while this is the         |
|           |      |           | instruction                                           |
+-----------+------+-----------+-------------------------------------------------------+
| MBIST_RUN | 0x5  | 21        | capture: {fail[19:0], done}, bit 0 shifted out first  |
+-----------+------+-----------+-------------------------------------------------------+
| BYPASS    | 0xF  | 1         | bypass bit, captures 0                                |
+-----------+------+-----------+-------------------------------------------------------+

The IDCODE data register holds the fields in the table below. Release
1.2 differs from release 1.1 in the version alone, and release 1.3
reads as release 1.2.

+--------+--------------+-------------+-------------+
| Bits   | Field        | Release 1.1 | Release 1.2 |
+========+==============+=============+=============+
| 31:28  | version      | 0x1         | 0x2         |
+--------+--------------+-------------+-------------+
| 27:12  | part number  | 0x4A45      | 0x4A45      |
+--------+--------------+-------------+-------------+
| 11:1   | manufacturer | 0x000       | 0x000       |
+--------+--------------+-------------+-------------+
| 0      | fixed        | 1           | 1           |
+--------+--------------+-------------+-------------+
| 31:0   | IDCODE       | 0x14A45001  | 0x24A45001  |
+--------+--------------+-------------+-------------+

8.2 Scan
--------

In SCAN_MODE ``scan_en`` is passed to the scan flops and to the test
enables of the clock gates, and the 32 chains shift from ``scan_in[i]``
to ``scan_out[i]`` on rising edges of ``clk``. Outside SCAN_MODE
``scan_en`` is ignored and ``scan_out`` is 0. The chains join a top
segment and a partition segment each. ``scan_in[8*p+j]`` feeds chain
``j`` of partition ``p``. The chain definitions are a hand-off file of
the layout.

8.3 Memory BIST
---------------

Loading MBIST_RUN stops input (``s_axis_tready`` low) and waits until
the core has finished all work that needs no further input, with empty
queues, an empty output buffer and every run tag free but the one held
by an open probe run. It then puts all 20 memories under BIST control
and runs March C- on them at the ``clk`` rate, all engines in parallel.
A run takes about 2,600 ``clk`` cycles. With nothing in flight when
MBIST_RUN is loaded, the done bit is clear for 2,000 ``clk`` cycles
after the Update-IR and set from 2,900 ``clk`` cycles and two ``tck``
periods after it.

An open probe run and a beat held for the rest of an item split across
beats are not waited for, because only more input can finish them. The
core reset that ends the test drops them with the rest of the packet,
so MBIST_RUN may be loaded inside a packet, and done is set in the
usual time. Loading MBIST_RUN again while it is the instruction changes
nothing. A core reset while MBIST_RUN is the instruction starts the
drain and the run again.

The data register captures the done bit and one fail flag per memory,
so the run is polled while MBIST_RUN stays the instruction. The fail
flags map to the memories as listed in the table below.

+------------+--------------------------------------------------+
| Fail bit   | Memory                                           |
+============+==================================================+
| 4p + w     | partition p, way bank w (p, w from 0 to 3)       |
+------------+--------------------------------------------------+
| 16, 17     | run context memory 0, 1                          |
+------------+--------------------------------------------------+
| 18, 19     | output buffer bank 0, 1                          |
+------------+--------------------------------------------------+

Leaving SCAN_MODE or MBIST_RUN resets the core through its reset
synchronizer, because scan and BIST leave queues, credits, tags and
buffers undefined. A test mode is left when any other instruction
becomes current, the other test instruction included, by Update-IR, by
Test-Logic-Reset through ``tms`` or by ``trst_n``. The reset is
requested as the instruction changes, at a falling edge of ``tck`` or
with ``trst_n``. The core stays in reset until the next rising edge of
``tck``, so ``tck`` must give that edge before the core is used. The
core enters reset within three ``clk`` cycles of the request, even
when ``trst_n`` falls just before a rising edge of ``tck``, and leaves
it four or five ``clk`` cycles after that ``tck`` edge. MBIST leaves
the table contents undefined, and the reset then empties it.

9 Timing at the ports
=====================

The table below gives the external share of each port's path, counted
from the mean clock arrival at the block's registers.

+----------------------+--------------------+---------------------------------------+
| Ports                | Outside delay      | Reason                                |
+======================+====================+=======================================+
| s_axis_*             | 365 ps             | the fetch unit is adjacent            |
+----------------------+--------------------+---------------------------------------+
| m_axis_*             | 455 ps             | the writer is across the die          |
+----------------------+--------------------+---------------------------------------+
| tms, tdi, tdo, trst_n| 50% of tck period  | test pins                             |
+----------------------+--------------------+---------------------------------------+
| scan_*               | 50% of clk period  | test pins, in each mode               |
+----------------------+--------------------+---------------------------------------+
