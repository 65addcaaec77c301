Hollandite-INV interface
========================

Hollandite-INV sits between one upstream port of the switch and the switch
core. It takes host Invalidate Requests on ``req_in``, sends one Invalidate
Request to each downstream port whose address windows the request overlaps
(``inv_out``), collects the Invalidate Completions of those ports
(``cpl_in``) and returns one completion to the host (``cpl_out``) once every
target has answered and its earlier posted writes have drained upstream.
This page gives what you see at the ports and registers, in enough detail to
verify the block from it.

Units are bits, core_clk cycles (1.111 ns) and timebase ticks (one tb_clk
period, 20 ns).

Ports
-----

Every stream is valid/ready. A transfer happens on a rising core_clk edge at
which both are high. Once ``valid`` is high the sender keeps it and its data
unchanged until the transfer. The block's ready outputs may fall without a
transfer.

.. list-table:: Ports on the south edge, in pin order from west to east
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``req_in_valid``, ``req_in_ready``, ``req_in_data``
     - in, out, in
     - 1, 1, 256
     - core_clk
     - host Invalidate Request
   * - ``inv_out_valid``, ``inv_out_ready``, ``inv_out_data``, ``inv_out_port``
     - out, in, out, out
     - 1, 1, 256, 5
     - core_clk
     - Invalidate Request to downstream port ``inv_out_port``
   * - ``pd_count[191:0]``
     - in
     - 192
     - core_clk
     - posted-drain counts of ports 0 to 15
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core_clk
     - clock (900 MHz) and active-low reset, asynchronous to everything
   * - ``pd_count[383:192]``
     - in
     - 192
     - core_clk
     - posted-drain counts of ports 16 to 31
   * - ``cpl_in_valid``, ``cpl_in_ready``, ``cpl_in_data``
     - in, out, in
     - 1, 1, 256
     - core_clk
     - Invalidate Completion from a downstream port, with sideband
   * - ``cpl_out_valid``, ``cpl_out_ready``, ``cpl_out_data``
     - out, in, out
     - 1, 1, 128
     - core_clk
     - aggregated Invalidate Completion to the host

Within a group the pins follow the order of the table, and a bus runs from
bit 0 in the west to its highest bit in the east. The clock and reset stand
at the middle of the edge, which splits the posted-drain group between ports
15 and 16.

.. list-table:: Ports on the north edge, west to east
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - register ring clock (125 MHz) and active-low reset
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring bytes from the previous node, on ring_clk
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring bytes to the next node, on ring_clk
   * - ``tb_clk``, ``tb_rst_n``
     - in
     - 1, 1
     - chip timebase clock (50 MHz) and active-low reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - 18, 18
     - scan chains 0 to 15 on core_clk, 16 on ring_clk, 17 on tb_clk

The scan ports are declared in the RTL, where ``scan_out`` is tied low.
The chains are stitched after placement.

Posted-drain count ``p`` is ``pd_count[12p+11:12p]``.

Packet formats
--------------

Reserved fields are ignored on input and driven to zero on output. The
format and type byte and the message code of each stream are checked where
the stream enters the block.

.. list-table:: ``req_in_data``, host Invalidate Request
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - format and type, must be ``8'h72``
   * - [15:8]
     - message code, must be ``8'h01``
   * - [31:16]
     - requester ID of the host
   * - [36:32]
     - host ITAG
   * - [63:37]
     - reserved
   * - [79:64]
     - device ID, the switch function that the host addressed
   * - [127:80]
     - reserved
   * - [128]
     - G, global invalidate
   * - [138:129]
     - reserved
   * - [139]
     - S, size (see below)
   * - [191:140]
     - untranslated address [63:12]
   * - [223:192]
     - reserved
   * - [243:224]
     - PASID
   * - [244]
     - execute requested
   * - [245]
     - privileged mode requested
   * - [254:246]
     - reserved
   * - [255]
     - PASID prefix present

A request whose format and type byte or message code is wrong is taken from
``req_in``, dropped and counted in ``REQ_MALFORMED``.

The range follows the ATS size encoding. With S = 0 the request covers the
4 KB page at the address. With S = 1, let k be the position of the lowest
zero bit of address [63:12]. The request covers 2^(k+1) bytes starting at
the address with bits [k:0] cleared. With S = 1 and address [63:12] all ones
the request covers the whole 64-bit space.

.. list-table:: ``inv_out_data``, Invalidate Request to a downstream port
   :header-rows: 1

   * - bits
     - field
   * - [15:0], [255:37]
     - as in the host request (PASID, execute and privileged copied even
       when the prefix bit is 0), reserved fields zero
   * - [31:16]
     - requester ID, the contents of ``FUNCTION_ID``, so that the port's
       answers come back to this block
   * - [36:32]
     - the ITAG that the block drew for this port

``inv_out_port`` gives the target port. Every target port of a request gets
exactly one Invalidate Request, ports in rising order, before any reissue of
that request. A reissue after a timeout carries the same ITAG as the first
send. A send or completion in flight when ``FUNCTION_ID`` is written may
carry the old or the new value.

.. list-table:: ``cpl_in_data``, Invalidate Completion with sideband
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - format and type, must be ``8'h32``
   * - [15:8]
     - message code, must be ``8'h02``
   * - [31:16]
     - requester ID of the answering function, ignored
   * - [63:32]
     - ITAG vector, bit i acknowledges ITAG i
   * - [66:64]
     - CC, completion count, where 0 means 8
   * - [127:67]
     - reserved
   * - [132:128]
     - source port (sideband)
   * - [143:133]
     - reserved
   * - [155:144]
     - posted-write stamp of the source port (sideband)
   * - [255:156]
     - reserved

A completion whose format and type byte or message code is wrong, or whose
ITAG vector is zero, is taken, dropped and counted in ``CPL_MALFORMED``.
Each set bit of the ITAG vector is one acknowledgement, with the completion's
CC and stamp. The block takes one acknowledgement per cycle, so after a
completion with n bits set it takes no other completion for n - 1 cycles.
The acknowledgements are taken one a cycle from the completion's transfer,
lowest ITAG first. After a malformed completion the block may take no other
completion in the next cycle.

.. list-table:: ``cpl_out_data``, completion to the host
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - ``8'h32``
   * - [15:8]
     - ``8'h02``
   * - [31:16]
     - completer ID, the contents of ``FUNCTION_ID``
   * - [63:32]
     - ITAG vector, one bit set at the host ITAG of the request
   * - [66:64]
     - CC, always 1
   * - [79:67]
     - zero
   * - [95:80]
     - destination, the requester ID of the request
   * - [96]
     - timed out: at least one target of this request was dropped by the
       timeout engine
   * - [127:97]
     - zero

Windows and targets
-------------------

Each downstream port has ``WINDOWS_PER_PORT`` windows (1 in this block, set
from the trial synthesis; the RTL takes 1 to 3).
A window holds a base and a limit, each an address [63:20] (1 MB
granularity, 44 bits), and an enable. Window w of port p matches a request
when it is enabled and the request's range overlaps the inclusive range from
``base * 2^20`` to ``limit * 2^20 + 2^20 - 1``. A window whose limit is below
its base matches nothing. The target mask of a request has bit p set when any
window of port p matches.

The global bit, the PASID and the privilege bits do not change the targets.

A request with an empty target mask takes no tag. Its completion (with the
timed-out bit clear) goes to ``cpl_out`` in request order with respect to
other empty-mask requests. It still waits for ``WINDOWS_READY``, like every
request.

Acknowledgements, drain and completion
--------------------------------------

An acknowledgement names (port, ITAG). It applies to the target to which that
ITAG of that port was last issued, if that ITAG is outstanding. An
acknowledgement to a free or quarantined ITAG is dropped and counted in
``ACK_DROPPED``.

Completion count. The first acknowledgement of an outstanding ITAG sets its
expected count from CC. A later acknowledgement with another CC keeps the
first value. The target is answered by the acknowledgement that brings the
received count to the expected count. Earlier ones are only counted.

Drain. The stamp of a completion counts the posted requests from its port
that are bound upstream and were received ahead of the completion.
``pd_count`` counts those of them already sent upstream. Both are 12-bit
counts that wrap. The answering acknowledgement has drained when
``(pd_count[p] - stamp) mod 4096 < 2048``. Until then it is parked, and the
target stays pending. A parked target is never reissued and never dropped
(see Timeouts).

A port's parked answers take effect in groups, in the order of its stamps.
The answers parked while an earlier group of the port waits form the next
group, and a group takes effect within 19 cycles of the drain of its newest
answer, plus 6 for each other parked answer of the block that drains in that
time. Cycles in which the block stops taking completions, or in which a
refused timeout step holds the collector, do not count. For example, when three answers of one
port park with stamps s + 10, s + 20 and s + 30, and ``pd_count`` then steps
to s + 10, s + 20 and s + 30, the second takes effect only at s + 30.

``pd_count[p]`` must lie less than 2,048 behind, and must not run 2,048 or
more past, the stamp of every completion of port p that has not yet been
taken on ``cpl_in``. ``pd_count[p]`` advances by at most 256 in one cycle.
Once the block has taken an answer, a drain that came while it held the
answer is kept, and ``pd_count[p]`` may run on freely.

Tags. Up to 256 requests with targets are outstanding at once. A request
waits in the request FIFO while no tag is free, and a target waits for the
issue unit while its port has no free ITAG.

Completion. When the last pending target of a request is answered and
drained, or dropped by the timeout engine, the request's completion is formed
and its tag is freed. ``cpl_out_valid`` rises at most 8 cycles after the cycle
in which the request's last acknowledgement is taken on ``cpl_in``, when that
acknowledgement has drained, ``cpl_out_ready`` is high and no other completion
waits. Completions leave in the order in which they are formed. That order is
free with respect to request order. While ``cpl_out_ready`` is low,
completions queue in the staging memory (256 entries). When it is full, the
block stops taking acknowledgements and requests, and ``cpl_in_ready`` stays
low until it has room.

Timeouts
--------

``TIMEOUT_INTERVAL`` (T ticks) and ``QUIET_INTERVAL`` (Q ticks) are
registers. A request's age starts when its last target has been sent on
``inv_out``. A request with unsent targets is never timed out. A request's
age runs while ``cpl_in_ready`` is low, so a target whose answer waits at
``cpl_in`` can be reissued. The first answer to either send then answers it.

A target that has had no acknowledgement at all is
reissued once the request's age reaches T, with its original ITAG, and the
age restarts. This repeats up to three reissues. When the age reaches T after
the third reissue, the target is dropped: it counts as answered, the
completion's timed-out bit is set, a log entry of kind 0 is written and
``TIMEOUTS`` counts. Each step happens between T and T + T/4 + 4 ticks after
the previous send, plus 2 ticks for each other target that falls due in the
same interval, because the block finds a target's ITAG by searching its
port's ITAG map words. This bound holds while T is at least 2 ticks for each
target that can fall due in one interval (at most 1,024, so any T of 2,048 or
more). With a smaller T a backlog can build up, and the steps come later.
The timeout unit then takes due requests lowest tag first, so a request with
a high tag can wait several intervals. The quarantine holds 64 ITAGs. A target's first reissue or
drop takes a place in it, and waits while none is free, so with more than 64
targets silent at once the first steps of the others come later than the
bound. Targets that already hold a place keep stepping meanwhile, and their
drops free the places. Because the age belongs to the request, the later steps
of a request whose first reissues were split by a full quarantine also come
later than the bound, and later by the time in which the staging memory was
full or a decided reissue waited for ``inv_out_ready``. The timeout unit
works on one target at a time, so a stall on ``inv_out`` delays its later
steps, drops of other requests included.

A target that has had some but not all of its CC completions is never
reissued. It is dropped and logged like a silent target (kind 0) when the
drop would have come, four intervals after its first send, and its ITAG is
quarantined.

A parked target that has not taken effect four intervals after the first
send is logged once, as kind 1, and ``LATE_DRAINS`` counts. It stays pending
until its drain comes, because the host must not see the completion ahead of
the posted writes.

An ITAG whose target was reissued or dropped is quarantined when its target
is answered or dropped, and returns to the free map between Q and 2Q + 4
ticks later. Any acknowledgement to it in that time is dropped and counted.
The quarantine's clock pauses while ``cpl_in_ready`` is low, so an
acknowledgement held back outside the block cannot outlive it. A tick is
skipped when ``cpl_in_ready`` is low in the core_clk cycle before the tick
reaches the core, 3 to 4 core_clk cycles after its tb_clk edge.
Q must exceed the slowest answer that a port can give, and so must T. The
block cannot tell apart the answers to two sends of one ITAG. With T above
the slowest answer, a target is reissued only when its send or every
completion of its answer was lost, so no answer to an earlier send can arrive
after the reissue and be counted towards it. An ITAG that was sent
once returns to the free map as soon as its target is answered.

ITAGs of a port are drawn round-robin: after ITAG i, the next free one above
i, wrapping at 32. After a core reset each port draws ITAG 0 first.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two acknowledgements to one tag in back-to-back cycles
     - both take effect. The completion leaves after the later one, within
       8 cycles of it
   * - an acknowledgement and a timeout drop of one target
     - whichever reaches the merge first answers the target. If the
       acknowledgement is first, nothing is logged and the timed-out bit
       stays clear. If the drop is first, the target is logged and the
       acknowledgement is dropped and counted. The drop of a target that has
       already been answered has no effect
   * - two requests to one port
     - each target gets its own ITAG and is sent in request order.
       Acknowledgements may come in any order
   * - a window commit and a request
     - the commit takes effect whole between two requests. A request taken
       from the request FIFO after the commit's write response has left the
       ring node sees the new window. A request in flight sees the old or the
       new window, never a mix
   * - a reissue and the late answer to an earlier send
     - the first answer to any send answers the target. The ITAG is then
       quarantined, and later answers are dropped and counted
   * - CC above one
     - only the acknowledgement that completes the count answers the target,
       and only it waits for drain
   * - a doubled answer with CC of one, ITAG not reissued
     - the second is dropped and counted if the ITAG is still free. Because
       ITAGs are drawn round-robin, the ITAG is drawn again only after the
       port's other free ITAGs
   * - an acknowledgement to an ITAG whose answering acknowledgement is
       parked
     - dropped and counted. The parked one answers the target when its
       drain comes
   * - a request while ``WINDOWS_READY`` is 0
     - it waits in the request FIFO. ``req_in_ready`` falls when the FIFO is
       full

Throughput
----------

The block sends one Invalidate Request per cycle on ``inv_out`` while targets
are waiting and ``inv_out_ready`` is high, and takes one acknowledgement per
cycle on ``cpl_in``. The testbench's workload run prints these figures over a
1,000-cycle window of steady traffic:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - bound
   * - ``FIGURE issue_per_kcycle``
     - transfers on ``inv_out`` in the window
     - at least 1000
   * - ``FIGURE retire_per_kcycle``
     - acknowledgements taken on ``cpl_in`` in the window
     - at least 1000
   * - ``FIGURE ack_to_cpl_cycles``
     - the longest time from the last acknowledgement of a request to its
       ``cpl_out_valid``, with no contention
     - at most 8

Register ring
-------------

The ring carries bytes on ``ring_*_data``, one per ring_clk cycle, with
``ring_*_frame`` high for every byte of a frame. Frames are separated by at
least one cycle with frame low.

.. list-table:: Frame bytes, in ring order
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - hop count
     - ``8'hff``
   * - 1
     - command: ``8'h01`` read, ``8'h02`` write
     - ``8'h81`` read done, ``8'h82`` write done, ``8'h8f`` refused
   * - 2, 3
     - register address [15:8], [7:0]
     - as in the request
   * - 4 to 7
     - write data [31:24] down to [7:0] (write only)
     - read data [31:24] down to [7:0] (read done only)

A node takes a request whose hop count is 0 and forwards any other request
with the hop count less one. Responses, and frames with a command that the
node does not know, pass unchanged. A byte sampled on ``ring_in`` at a
ring_clk edge is launched on ``ring_out`` by the second edge after it. The
node drops a request frame of the wrong length that it takes (hop count 0).
It forwards other frames whatever their length.

The node answers its own request with a response frame, sent at the first gap
of at least one cycle in the forwarded traffic once the register access is
done and at most 6 bytes wait in the node's buffer. With the ring idle, the
response starts 8 ring_clk cycles after the request's last byte. It holds one access at a time. It refuses (``8'h8f``) a request that
arrives while an access is held, and any request while core_clk's logic is in
reset. A held access that a core reset cuts off is answered with its normal
response if the core finished it, and with ``8'h8f`` otherwise. Frames that
arrive while the node sends a response are delayed behind it (the node
buffers up to 16 bytes). The ring master keeps one request outstanding at a
time.

Registers
---------

Registers are 32 bits wide at word addresses. Reads of an address not listed,
of a write-only register and of bits not listed return 0. Writes to an
address not listed, to a read-only register and to bits not listed do
nothing. Every register resets with core_rst_n.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - ``16'h0000``
     - ``ID``
     - RO
     - see below
     - block identifier and version
   * - ``16'h0001``
     - ``CTRL``
     - RW
     - 0
     - [0] ``WINDOWS_READY``: requests leave the request FIFO only while set.
       Write it after programming the windows.
   * - ``16'h0002``
     - ``STATUS``
     - RO
     - 
     - [0] quiet wait: the ticks since the core reset are below
       ``QUIET_INTERVAL``, and no new request is sent; [1] timebase in reset;
       [2] request FIFO empty; [3] no tag in use
   * - ``16'h0003``
     - ``TIMEOUT_INTERVAL``
     - RW
     - ``16'h0400``
     - [15:0] T in ticks, at least 16
   * - ``16'h0004``
     - ``QUIET_INTERVAL``
     - RW
     - ``16'h0100``
     - [15:0] Q in ticks, at least 16
   * - ``16'h0005``
     - ``FUNCTION_ID``
     - RW
     - 0
     - [15:0] ID of the switch function that this block speaks for
   * - ``16'h0008``
     - ``WIN_BASE_LO``
     - RW
     - 0
     - staging base [31:0] (address [51:20])
   * - ``16'h0009``
     - ``WIN_BASE_HI``
     - RW
     - 0
     - staging base [43:32] in [11:0]
   * - ``16'h000a``
     - ``WIN_LIMIT_LO``
     - RW
     - 0
     - staging limit [31:0]
   * - ``16'h000b``
     - ``WIN_LIMIT_HI``
     - RW
     - 0
     - staging limit [43:32] in [11:0]
   * - ``16'h000c``
     - ``WIN_ENABLE``
     - RW
     - 0
     - [0] staging enable
   * - ``16'h000d``
     - ``WIN_COMMIT``
     - WO
     - 
     - a write copies the staging register into window [9:8] of port [4:0].
       A window index of ``WINDOWS_PER_PORT`` or more is ignored
   * - ``16'h0010``
     - ``REQ_COUNT``
     - RO
     - 0
     - requests taken on ``req_in``, malformed ones included
   * - ``16'h0011``
     - ``REQ_MALFORMED``
     - RO
     - 0
     - requests dropped for format
   * - ``16'h0012``
     - ``ISSUE_COUNT``
     - RO
     - 0
     - transfers on ``inv_out``, reissues included
   * - ``16'h0013``
     - ``REISSUE_COUNT``
     - RO
     - 0
     - reissues
   * - ``16'h0014``
     - ``ACK_COUNT``
     - RO
     - 0
     - acknowledgements taken (ITAG bits of well-formed completions)
   * - ``16'h0015``
     - ``ACK_DROPPED``
     - RO
     - 0
     - acknowledgements to free or quarantined ITAGs
   * - ``16'h0016``
     - ``CPL_MALFORMED``
     - RO
     - 0
     - completions dropped for format
   * - ``16'h0017``
     - ``CPL_COUNT``
     - RO
     - 0
     - transfers on ``cpl_out``
   * - ``16'h0018``
     - ``TIMEOUTS``
     - RO
     - 0
     - targets dropped by the timeout engine, after three reissues or with a
       partial completion count
   * - ``16'h0019``
     - ``LATE_DRAINS``
     - RO
     - 0
     - parked targets logged as late
   * - ``16'h0020``
     - ``LOG``
     - RO, read pops
     - 0
     - oldest timeout log entry: [31] valid, [30] kind (0 dropped,
       1 late drain), [28:24] port, [15:8] tag, [4:0] ITAG. Reads 0 when
       the log is empty
   * - ``16'h0021``
     - ``LOG_STATUS``
     - RO
     - 0
     - [4:0] entries waiting (up to 16), [31:16] entries lost while full
       since the last core reset, wrapping at 16 bits. Reads of ``LOG`` do
       not clear it

Counters are 32 bits and wrap.

``ID`` holds the characters ``INV`` in ASCII in bits [31:8] and the revision
in bits [7:0], so that software can tell the revisions apart:

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID``
   * - release 1.0
     - ``32'h494e5601``
   * - release 1.1 (ECO 1)
     - ``32'h494e5602``
   * - release 1.2
     - ``32'h494e5602``

Clocks and resets
-----------------

The three clocks are asynchronous to each other. Each reset pin is
asynchronous and enters a synchronizer of its own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``core_rst_n``
     - 32 ns (four ring_clk periods)
     - everything on core_clk: request FIFO, windows and ``WINDOWS_READY``,
       tags, ITAG free maps, parked queues, counters, log, registers. The
       memories keep their contents but are never read before they are
       written. After the reset the issue unit sends no new request while
       the ticks since the reset are below ``QUIET_INTERVAL`` as it stands
       (256 until software writes it), so that answers still in flight meet
       no reused ITAG. Targets already sent are still reissued and dropped
       as Timeouts says. The count of ticks runs from the reset, stops at
       65,535 and is not restarted by a write, so a value written at any
       time before ``WINDOWS_READY`` holds the first send until the ticks
       reach it.
       The ring node refuses requests while core_clk's logic is in reset.
       Transfers at the first three core_clk edges after ``core_rst_n``
       falls may still be taken, and are lost with the reset
   * - ``ring_rst_n``
     - 32 ns (four ring_clk periods)
     - the ring node: frames in flight are lost, and an access in progress
       is finished by the core side and its response discarded. After
       ``ring_rst_n`` rises, send the first frame no earlier than the third
       ring_clk edge. A frame that starts earlier may be cut
   * - ``tb_rst_n``
     - 80 ns (four tb_clk periods)
     - the Gray counter. The core-side count pauses while the timebase is in
       reset and never jumps, so no timeout fires early or late by more than
       the time spent in reset

While the logic behind a port is in reset, the block drives that port's
ready and valid outputs low and ``ring_out_frame`` low. ``req_in_ready``
and ``cpl_in_ready`` rise at the third core_clk edge after ``core_rst_n``
rises, so the first transfer can be taken at the fourth.
