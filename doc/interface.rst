Interface
=========

imola-cqs takes back-end completions on its west edge, holds them per host queue,
and sends each one east as a response descriptor when the transport engine has a
credit for its queue and the scheduler grants the queue. Quanta and coalescing
thresholds are set over an AHB-Lite port. This document gives everything that is
visible at the ports and registers, and is the reference for the testbench and
its reference model.

Cycle numbers in this document count rising edges of ``core_clk`` (or of
``ahb_hclk`` for the AHB port). Cycle *n* ends at edge *n*, and a signal is said to
be high in cycle *n* when it is high at edge *n*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - core clock, 850 MHz in functional mode, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - core reset, active low, synchronous to ``core_clk``
   * - ``ahb_hclk``
     - in
     - AHB fabric clock, 400 MHz in functional mode, asynchronous to ``core_clk``, 100 MHz in scan shift
   * - ``ahb_hresetn``
     - in
     - AHB reset, active low, synchronous to ``ahb_hclk``
   * - ``tick_1us``
     - in
     - one-cycle pulse synchronous to ``core_clk``, once a microsecond (every 850 cycles) in the chip; any spacing of 32 cycles or more is served
   * - ``scan_en``
     - in
     - scan shift enable, low in functional mode
   * - ``scan_in[15:0]``
     - in
     - scan chain inputs, chain 15 in the ``ahb_hclk`` domain and chains 0 to 14 in the ``core_clk`` domain
   * - ``scan_out[15:0]``
     - out
     - scan chain outputs

Both resets come from the chip's reset controller. Each is asserted and released
on an edge of its own clock and is used by the block's registers as a synchronous
reset, with no synchronizer. The reset controller must drive ``core_rst_n`` from a
register, because the block needs it early in the cycle (see the integration
notes).

Streams
-------

The four streams use valid/ready. A transfer takes place in a cycle in which both
valid and ready are high. Valid, once raised, stays high with the data unchanged
until the transfer. Ready may rise and fall in any cycle. The block's readies and
``dsc_valid`` come from registers, gated only by ``core_rst_n``, and depend on no
valid or ready input in the same cycle. ``dsc_ready`` may depend on
``dsc_valid``.

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - ports
   * - completions
     - west
     - ``cpl_valid`` in, ``cpl_ready`` out, ``cpl_data[159:0]`` in
   * - SQ-head updates
     - west
     - ``sqh_valid`` in, ``sqh_ready`` out, ``sqh_data[31:0]`` in
   * - descriptors
     - east
     - ``dsc_valid`` out, ``dsc_ready`` in, ``dsc_data[191:0]`` out
   * - credit returns
     - east
     - ``crd_valid`` in, ``crd_ready`` out, ``crd_data[31:0]`` in

Completion word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 31:0
     - CQE dword 0
     - stored and sent unchanged
   * - 63:32
     - CQE dword 1
     - stored and sent unchanged
   * - 95:64
     - CQE dword 2
     - reserved and must be zero on the grades' own layouts and on those of ECO 1, ignored on the ECO 2 layouts. The descriptor carries the block's own SQ head and SQ ID in its place
   * - 127:96
     - CQE dword 3
     - stored and sent unchanged
   * - 138:128
     - queue
     - host queue, 0 to 2047
   * - 143:139
     - tag
     - stored and sent unchanged
   * - 159:144
     - SQ ID
     - stored, sent in the host queue ID word and stamped into dword 2

Bits 159:128 are the host queue ID word. On the layouts of functional ECO 2
a back end may fill dword 2 with the SQ head pointer and SQ identifier, as the
NVMe base specification places them, and the completion word has no reserved
field left.

SQ-head update word
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - queue
   * - 15:11
     - reserved, must be zero
   * - 31:16
     - SQ head

Credit return word
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - queue
   * - 15:11
     - reserved, must be zero
   * - 27:16
     - credits returned, 0 to 4095
   * - 31:28
     - reserved, must be zero

A word on any of the three input streams whose reserved field is not zero is
accepted, has no other effect, and increments that stream's drop counter. On
the ECO 2 layouts this holds for SQ-head updates and credit returns only.
Every completion taken there is stored whatever its dword 2.

Descriptor word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - CQE dword 0 as received
   * - 63:32
     - CQE dword 1 as received
   * - 79:64
     - SQ head, from the queue's status at the time the capsule is built
   * - 95:80
     - SQ ID, from bits 159:144 of the completion
   * - 127:96
     - CQE dword 3 as received
   * - 159:128
     - host queue ID word as received (queue, tag and SQ ID)
   * - 160
     - solicited event
   * - 161
     - more pending, set when the queue held a further written response when the grant was decided
   * - 169:162
     - count, the capsules sent on this queue since its last solicited event, this one included, saturating at 255
   * - 179:170
     - age in ticks, the tick count less the queue's stamp
   * - 191:180
     - credits left on the queue after this capsule

Every bit of a descriptor carries a defined value.

Registers
---------

The AHB-Lite port is a slave with a 16-bit address, 32-bit data and no burst
support beyond single transfers.

.. list-table::
   :header-rows: 1

   * - port
     - direction
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out

A transfer is taken in an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high. ``BUSY`` and ``IDLE`` get a zero-wait OKAY. Only
word transfers (``ahb_hsize`` = 2) to aligned addresses are served. Any other
size, an unaligned or unmapped address, a write to a read-only register, a write
with a reserved bit set and a quantum write of 0 end with the two-cycle ERROR
response and change nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - access
     - domain
   * - 0x0000
     - ``VERSION``
     - 31:0
     - by layout, see below
     - RO
     - AHB
   * - 0x0004
     - ``STATUS``
     - 0 core ready, 31:1 reserved
     - see below
     - RO
     - AHB
   * - 0x0010
     - ``CNT_THRESH``
     - 7:0 count threshold, 0 disables
     - 8
     - RW
     - core
   * - 0x0014
     - ``AGE_THRESH``
     - 7:0 age threshold in ticks, 0 disables
     - 16
     - RW
     - core
   * - 0x0020
     - ``CRD_OVF``
     - 15:0 credit returns that saturated a queue's credits
     - 0
     - RO
     - core
   * - 0x0024
     - ``CNT_OVF``
     - 15:0 capsules that saturated a queue's count
     - 0
     - RO
     - core
   * - 0x0028
     - ``CPL_DROP``
     - 15:0 completions dropped for a reserved field, always 0 on the ECO 2 layouts
     - 0
     - RO
     - core
   * - 0x002C
     - ``SQH_DROP``
     - 15:0 SQ-head updates dropped for a reserved field
     - 0
     - RO
     - core
   * - 0x0030
     - ``CRD_DROP``
     - 15:0 credit returns dropped for a reserved field
     - 0
     - RO
     - core
   * - 0x2000 + 4 *q*
     - ``QUANTUM[q]``
     - 7:0 quantum of queue *q* in capsules, 1 to 255
     - 1
     - RW
     - core

The counters saturate at 0xFFFF and are cleared only by the core reset. A word
dropped for a reserved field shows in its drop counter from the second cycle
after its transfer. A capsule that saturates its count shows in ``CNT_OVF`` from
cycle *B* + 4 (*B* as in Coalescing), which is the cycle after the capsule is
first presented when ``dsc_ready`` stays high. A credit return that saturates
its queue's credits shows in ``CRD_OVF`` at most 64 cycles after its transfer.
Reads of reserved bits return 0. Registers of the core domain are reset by
``core_rst_n`` (the quanta by the initialization that follows it), never by
``ahb_hresetn``.

``VERSION`` and ``CPL_DROP`` depend on the layout. ``VERSION`` tells the ECO 2
layouts from the others, but not the layouts of ECO 1 from the grades' own.

.. list-table::
   :header-rows: 1

   * - layouts
     - sign-off levels
     - ``VERSION``
     - ``CPL_DROP``
   * - the two grades
     - ``imola_cqs``, ``imola_cqs_1ghz``
     - 0x0001_0000
     - completions with dword 2 not zero
   * - functional ECO 1
     - ``imola_cqs_eco1``, ``imola_cqs_1ghz_eco1``
     - 0x0001_0000
     - completions with dword 2 not zero
   * - functional ECO 2
     - ``imola_cqs_eco2``, ``imola_cqs_1ghz_eco2``
     - 0x0001_0002
     - always 0

Registers in the AHB domain answer with no wait state. An access to a core
register crosses into the core domain through a four-phase request and
acknowledge handshake and ends with ``ahb_hreadyout`` low for as many cycles as
the handshake takes (typically 5 to 9 AHB cycles, up to 12 for the first access
after an AHB reset, longer for a quantum while its bank is busy).
``STATUS.core_ready`` is the core's ready flag after a two-stage synchronizer. It
is 0 while the core is in reset or initializing, and ``ahb_hresetn`` does not
clear it.

Operation
---------

Completions
~~~~~~~~~~~

``cpl_ready`` is high when the core is ready, the response buffer has two
free entries ready for the next completion, and the scheduler's link buffer has
room for every activation that the operations in flight can cause.
``crd_ready`` can fall for the last reason too. How long either stays low for
the link buffer while the response buffer has room is free, and the rates
given under Scheduling include these periods. A queue with *k* pending responses
holds *k* + 1 of the 512 entries and an idle queue holds none. A completion
needs two free entries, so one queue holds at most 510 responses, and 256 idle
queues that each take one response fill the buffer. A response counts as
written, for scheduling and for the more-pending bit, at most 64 cycles after
its completion was accepted.
Responses of one queue leave in the order in which their completions were
accepted.

Scheduling
~~~~~~~~~~

A queue is eligible when it holds a written response and at least one credit.
Eligible queues are served by deficit round robin in capsules. A queue that
becomes eligible joins the tail of the active list with its quantum as deficit.
Each grant sends one capsule and takes one from the deficit and one credit. A
queue whose deficit reaches zero while still eligible gets its quantum again and
goes to the tail. A queue that runs out of responses or credits leaves the list
and its deficit is cleared. Over any interval in which two queues stay
eligible, the numbers of grants they receive, each divided by its quantum,
differ by at most 2, or by at most 3 when both queues are in one context bank,
because at the bank's single grant register one queue's turn can wait, part
sent, while the other sends a whole turn of its quantum. Descriptors of
different banks can leave out of grant order, because the capsule builder takes
grants from the banks in turn and not in the order in which they were decided.
This moves up to one capsule of either queue across each end of an interval, so
at the descriptor port the numbers of capsules that two such queues send, each
divided by its quantum, differ by at most 4. A bank's own descriptors leave in
grant order, so the bound of 4 at the port holds for any two queues.

With eight context banks, the same number of active queues in every bank and
completions arriving in random queue order or interleaved over the banks, the
block sustains one descriptor every 2.0 cycles or better when ``dsc_ready`` is
high (one every three cycles with four banks). The rates for a single queue and
for a single bank are measured by the testbench and given in the specification.

Credits start at zero after every core reset. A credit return adds to its queue's
credits at most 64 cycles after it is accepted, and credits saturate at 4095. A
return that would take them past 4095 counts in ``CRD_OVF``. After each core reset the transport engine must discard every
credit return still outstanding and post each queue's full allowance on the
credit port. Without credits no descriptor is sent, and once the buffer is full
completions stall.

Latency
~~~~~~~

For a queue with no response and at least one credit, and no other traffic,
``dsc_valid`` rises for its capsule at most 14 cycles after the cycle in which
the completion was accepted.

SQ-head updates do not count as other traffic here. They can hold the capsule
back by three cycles (see Where requests meet), so where SQ-head updates are
accepted, to any queues and as often as every cycle, the bound is 17 cycles.

Coalescing
~~~~~~~~~~

Each queue keeps a count of capsules sent since its last solicited event and
the tick count at which the first of them was sent (its stamp). A tick count of
10 bits advances on every ``tick_1us`` pulse. The age of a capsule is the tick
count less the stamp, modulo 1024, and 0 for the first capsule after a
solicited event. A capsule sets the solicited-event flag when any of these hold:

- ``CNT_THRESH`` is not 0 and the count, this capsule included, is at least ``CNT_THRESH``;
- ``AGE_THRESH`` is not 0 and the age is at least ``AGE_THRESH``;
- the capsule takes the queue's last written response (more pending is 0).

The flag clears the count. The count saturates at 255 and a capsule that would
take it past 255 counts in ``CNT_OVF``. A scrub visits row ``tick mod 256`` of
every status macro on each tick and sets any stamp older than 512 ticks to the
tick count less 512, so ages never wrap.

Apart from that clamp, the age counts the ``tick_1us`` pulses from cycle
*B*\ :sub:`1` to cycle *B* − 1, where *B* is the cycle in which the capsule's
status is read and *B*\ :sub:`1` that of the queue's first capsule after its
last solicited event. With ``dsc_ready`` high throughout, *B* is *P* − 3, where
*P* is the first cycle in which the capsule is on ``dsc_data`` with
``dsc_valid`` high. A capsule that waits behind a descriptor held by a low
``dsc_ready`` has an earlier *B*, but no earlier than the cycle after the one in
which the capsule four places ahead of it was first presented.

In the layouts of functional ECO 1 a host driver learns of a failed command
without waiting for coalescing. A capsule whose CQE status field (dword 3,
bits 31:17, which are descriptor bits 127:113) is not zero sets the
solicited-event flag, as a threshold crossing does. The flag clears the count,
and the queue's next capsule starts a new stamp with age 0. The phase tag
(dword 3, bit 16) and the command identifier take no part. Capsules with a
zero status field are coalesced as before, and the three conditions above set
the flag as before. The rate, the latency, the ports and every other
descriptor field are unchanged, and more pending (bit 161) still shows whether
the queue held a further written response.

.. list-table::
   :header-rows: 1

   * - layouts
     - sign-off levels
     - flag on a non-zero status field
   * - release 1.1
     - ``imola_cqs`` (850 MHz), ``imola_cqs_1ghz`` (1 GHz)
     - no
   * - functional ECO 1, release 1.2
     - ``imola_cqs_eco1`` (850 MHz), ``imola_cqs_1ghz_eco1`` (1 GHz)
     - yes
   * - functional ECO 2, on the layouts of ECO 1
     - ``imola_cqs_eco2`` (850 MHz), ``imola_cqs_1ghz_eco2`` (1 GHz)
     - yes

Reset
-----

Core reset
~~~~~~~~~~

In every cycle in which ``core_rst_n`` is low, ``cpl_ready``, ``sqh_ready``,
``crd_ready`` and ``dsc_valid`` are low. These four outputs are gated by the
reset pin itself, so no transfer takes place in the cycle in which the reset is
first asserted, whatever was offered. Every core register takes its reset value
at each edge at which ``core_rst_n`` is low, and all responses, credits, lists
and counters are lost.

Let cycle *R* be the first cycle after reset in which ``core_rst_n`` is high.
Initialization writes row *r* of every context and status macro in cycle
*R* + *r*, for *r* from 0 to 255, with quantum 1 and every other field 0. In cycle
*R* + 256 the core becomes ready: ``sqh_ready`` and ``crd_ready`` are high, and
``cpl_ready`` is high. A transfer offered in cycle *R* + 256 is accepted.

AHB reset
~~~~~~~~~

While ``ahb_hresetn`` is low the core keeps scheduling with the registers it
holds. The AHB port's own state is reset, ``ahb_hreadyout`` is high,
``ahb_hresp`` is OKAY and no transfer is taken. A transfer whose address phase is in the first cycle with
``ahb_hresetn`` high is taken and completed. An access to a core register may be
held in wait states after an AHB reset until the handshake from before the reset
has ended in the core domain, so that the new access is carried out exactly once
and the old one is either complete or not carried out.

Crossing and reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset while an AHB access to a core register waits
     - the access ends with ERROR once ``STATUS.core_ready`` reads 0 in the AHB domain, and the register is not written after the reset; an access that the core finished before the reset reached it may end OKAY
   * - core reset while no access is pending
     - accesses to core registers end with ERROR until ``STATUS.core_ready`` is 1; AHB-domain registers answer as usual
   * - AHB reset in the middle of an access to a core register
     - the register is written with the old access's data or not at all, never partly, and the first access after the reset is carried out with its own address and data
   * - AHB reset with the core in reset
     - both sides start clean once both resets have ended

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two operations on one queue in flight (completion, credit return, SQ-head update, grant, quantum write)
     - each takes effect on the result of the one before, in an order that the bank chooses; operations accepted in different cycles on the same port keep their order
   * - completion racing the queue's last grant
     - either the grant sends the last response with more pending 0 and the flag, and the new response is sent by a later grant, or the new response is written first and the grant sends more pending 1; no response is lost or sent twice
   * - credit return racing a grant
     - credits end as the old value less the grants plus the returns, saturating; the credits left in the descriptor are those after the grant in the order the bank chose
   * - quantum write racing traffic on its queue
     - the new quantum takes effect at the queue's next refill (joining the list or its deficit reaching zero), never changes the deficit it holds, and the order against grants is free
   * - SQ-head update racing a capsule on its queue
     - the capsule carries the new or the old SQ head; an update accepted 27 or more cycles (35 with four context banks) before the first cycle in which the capsule is on ``dsc_data`` with ``dsc_valid`` high is always seen
   * - SQ-head updates meeting capsules of queues in the same bank (equal queue bits 2:0)
     - the two are served in turn while both wait, so updates hold back any one capsule by at most three cycles in all, however long they keep coming
   * - write and read on one response-buffer macro
     - the write goes first and the read waits a cycle
   * - activations from several banks in one cycle
     - all are taken, in an order that is free
   * - threshold write racing a capsule
     - the capsule uses the old or the new threshold
