Register port
=============

The register port ``cqs_ahb_regs`` is an AHB-Lite slave on ``ahb_hclk``. It
holds ``VERSION`` and ``STATUS`` in the AHB domain, and the thresholds and
event counters in the core domain. The quanta are kept in the context rows and
are reached through the bank path. An access to a core-domain register crosses
into the core domain through a four-phase request and acknowledge handshake
with held address and data, and two-flop synchronizers (``cqs_sync``) in each
direction. The register map and the ERROR rules are those of the interface
description, section Registers.

Core-side ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_ready``
     - in
     - level, high when the core is out of reset and initialized
   * - ``cnt_thresh[7:0]``, ``age_thresh[7:0]``
     - out
     - ``CNT_THRESH`` and ``AGE_THRESH``, reset to 8 and 16
   * - ``crd_ovf_inc``, ``cnt_ovf_inc``, ``cpl_drop_inc``, ``sqh_drop_inc``, ``crd_drop_inc``
     - in
     - one-cycle pulses that each increment their 16-bit saturating counter
   * - ``qnt_req``
     - out
     - level, raised for a quantum access and held until ``qnt_done``
   * - ``qnt_write``, ``qnt_queue[10:0]``, ``qnt_wdata[7:0]``
     - out
     - the quantum access, stable while ``qnt_req`` is high
   * - ``qnt_done``
     - in
     - one-cycle pulse from the bank path, ``qnt_req`` falls in the next cycle
   * - ``qnt_rdata[7:0]``
     - in
     - the quantum, valid with ``qnt_done`` on a read

All of these are in the ``core_clk`` domain. ``core_ready`` must come straight
from a register, because it feeds a synchronizer.

AHB side
--------

A transfer is taken at an edge where ``ahb_hresetn``, ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high and the port itself is ready.
The size, alignment, map and read-only checks are made on the address phase.
A failing transfer goes straight into the two-cycle ERROR response. Reads of
``VERSION`` and ``STATUS`` are registered at the address phase and complete
with no wait state.

Every other transfer is an access to a core register and enters ``CORE_WAIT``.
The checks that need ``ahb_hwdata`` (reserved bits 31:8 set, a quantum of 0)
are made there, so such a write ends with one OKAY wait state followed by the
ERROR response. Nothing that fails a check ever leaves the AHB domain.

.. list-table::
   :header-rows: 1

   * - state
     - ``ahb_hreadyout``
     - ``ahb_hresp``
     - leaves on
   * - ``IDLE``
     - 1
     - OKAY
     - a transfer taken
   * - ``ERROR_FIRST``
     - 0
     - ERROR
     - next cycle, to ``ERROR_SECOND``
   * - ``ERROR_SECOND``
     - 1
     - ERROR
     - next cycle, as ``IDLE``
   * - ``CORE_WAIT``
     - 0
     - OKAY
     - a data error or core not ready (to ``ERROR_FIRST``), or the way clear (to ``CORE_REQUEST``)
   * - ``CORE_REQUEST``
     - 0
     - OKAY
     - core not ready (to ``ERROR_FIRST``), or the acknowledge seen (to ``IDLE``)

The way is clear when the settle counter is 0 and the synchronized busy and
acknowledge are both low. The port then loads the held fields and raises
``request`` at the same edge. In ``CORE_REQUEST`` the acknowledge, once seen,
drops ``request``, loads the read data and completes the transfer. If
``STATUS.core_ready`` reads 0 in either state, the request is dropped and the
access ends with ERROR.

The held fields are ``hold_word`` (``ahb_haddr[13:2]``, bit 11 set for a
quantum), ``hold_write`` and ``hold_wdata`` (``ahb_hwdata[7:0]``). They change
only when a request is raised.

Core side
---------

The core side starts an access when ``request_seen`` is high, ``core_busy`` is
low and ``core_ready`` is high. At that edge it copies the held fields into
``cmd_word``, ``cmd_write`` and ``cmd_wdata`` and sets ``core_busy``. In the
next cycle (``dispatch``) a threshold or counter access is carried out and
``core_ack`` is set, while a quantum access raises ``qnt_req`` and sets
``core_ack`` on ``qnt_done``. Read data is kept in ``read_hold`` until the next
access. ``core_ack`` and ``core_busy`` fall together once ``request_seen`` is
low.

.. list-table::
   :header-rows: 1

   * - phase
     - ``core_busy``
     - ``core_ack``
     - ends when
   * - idle
     - 0
     - 0
     - ``request_seen`` and ``core_ready`` high
   * - dispatch
     - 1
     - 0
     - next cycle
   * - quantum
     - 1
     - 0
     - ``qnt_done``
   * - acknowledge
     - 1
     - 1
     - ``request_seen`` low

``core_busy`` is high from the request being seen until the handshake has
ended, which lets the AHB side tell an idle core from one still finishing an
access that an AHB reset has orphaned.

Wait states
-----------

At 850 and 400 MHz the request reaches the core's logic after two core edges,
the access starts at the third and is acknowledged at the fourth, 3.5 to 4.7 ns
after the request rose. The acknowledge then takes two AHB edges through its
synchronizer and one more to complete. The request itself rises one cycle after
the address phase.

.. list-table::
   :header-rows: 1

   * - access
     - wait states
   * - ``VERSION``, ``STATUS``
     - 0
   * - threshold or counter, port idle
     - 5
   * - quantum, bank idle
     - 6 to 7
   * - quantum, bank busy
     - up to 11, or up to 13 straight after another core access
   * - threshold or counter, straight after another core access
     - 6 to 7
   * - quantum, straight after another core access
     - 8 to 9
   * - threshold or counter, address phase in the first cycle after an AHB reset
     - 12
   * - address error
     - 0 before the two-cycle ERROR
   * - data error (reserved bits, quantum of 0)
     - 1 before the two-cycle ERROR

An access that follows another core access waits for the old busy and
acknowledge to be seen low. With its bank idle, a quantum access is acknowledged
three core cycles after a threshold access would be, because the bank returns
the quantum two cycles after it takes the operation. A quantum access that its
bank refuses goes ahead of the scheduler's reads after seven cycles and can then
wait one more for a forced drain, so a busy bank adds at most eight core cycles
(9.4 ns), which is up to four AHB cycles. A metastable synchronizer stage can
add one cycle of the receiving clock on either crossing.

Resets
------

Both resets are synchronous and are used directly. While ``ahb_hresetn`` is
low, the pin itself forces ``ahb_hreadyout`` high and ``ahb_hresp`` to OKAY, and
no transfer is taken. A transfer whose address phase falls in the first cycle
with ``ahb_hresetn`` high is taken and completed.

.. list-table::
   :header-rows: 1

   * - state
     - ``core_rst_n``
     - ``ahb_hresetn``
   * - AHB state, ``request``, ``read_data``
     - kept
     - cleared
   * - settle counter
     - kept
     - loaded with 8
   * - ``hold_word``, ``hold_write``, ``hold_wdata``
     - kept
     - kept
   * - all synchronizers
     - kept
     - kept
   * - ``core_busy``, ``core_ack``, ``dispatch``, ``qnt_req``
     - cleared
     - kept
   * - ``cmd_word``, ``cmd_write``, ``cmd_wdata``, ``read_hold``
     - kept
     - kept
   * - ``cnt_thresh``, ``age_thresh``
     - 8 and 16
     - kept
   * - event counters
     - 0
     - kept

``STATUS.core_ready`` has no reset of its own and follows the synchronized
``core_ready`` across an AHB reset.

Core reset
~~~~~~~~~~

A core reset clears the core side of the handshake and drops ``qnt_req``. The
core holds ``core_ready`` low through the reset and the 256-cycle
initialization, so the AHB side sees it low within three AHB cycles. A pending
access then ends with ERROR and its request is dropped. The core never acts on
that request, because it is gone long before ``core_ready`` rises again. The
request synchronizer has no reset, so after a core reset it shows the real
request level and never a reset value that would read as idle.

Wait after an AHB reset
~~~~~~~~~~~~~~~~~~~~~~~

An AHB reset clears ``request`` while the core may still be working on it, or
may yet see it through its synchronizer. Had the AHB side then raised a new
request at once, the core would have taken it for the old one, acknowledged it
when the old access ended, and never carried it out. The AHB side therefore
holds a core access in ``CORE_WAIT`` after an AHB reset until the settle counter
has run out and the synchronized busy and acknowledge are both low. The held
fields stay unchanged until then, so an old access that the core has seen is
carried out with its own fields, and the new one follows once.

The settle counter covers the last moment at which the core can see the old
request. The core samples ``request`` up to one core cycle after it falls,
raises ``core_busy`` two core cycles later, and the AHB side sees it after at
most two further AHB edges, one of them lost to a sample that just misses. That
is 3 core cycles and 2 AHB cycles, 8.5 ns or 3.4 AHB cycles at speed. The
counter is loaded with 8 and counts from the end of the reset, which covers a
core clock as slow as 5 ns. It costs up to 7 extra wait states on the first core
access after an AHB reset.

Crossings
---------

Signal names are relative to the register port instance.

.. list-table::
   :header-rows: 1

   * - source
     - from
     - to
     - scheme
     - received by
   * - ``request``
     - AHB
     - core
     - synchronizer
     - ``u_request_sync``
   * - ``core_ready`` (a register in the core)
     - core
     - AHB
     - synchronizer
     - ``u_core_sync``, bit 2
   * - ``core_busy``
     - core
     - AHB
     - synchronizer
     - ``u_core_sync``, bit 1
   * - ``core_ack``
     - core
     - AHB
     - synchronizer
     - ``u_core_sync``, bit 0
   * - ``hold_word``, ``hold_write``, ``hold_wdata``
     - AHB
     - core
     - held data, qualified by ``u_request_sync``
     - ``cmd_word``, ``cmd_write``, ``cmd_wdata``, enabled by ``start``
   * - ``read_hold``
     - core
     - AHB
     - held data, qualified by ``u_core_sync`` bit 0
     - ``read_data``, enabled by ``finish``

No synchronizer has a reset. ``start`` is ``request_seen`` with the core idle
and ready, and ``finish`` is the synchronized acknowledge in ``CORE_REQUEST``.
The held fields are launched at the edge that raises ``request`` and are
captured at least two core cycles later. ``read_hold`` is loaded at the edge
that raises ``core_ack`` and is captured at least two AHB cycles later. Every
path between the two domains, into the synchronizers as well as the held data,
must be constrained to a maximum delay of one core period (1.176 ns).
