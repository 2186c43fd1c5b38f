Cepheus-CMAC interface
======================

``secoc_cmac`` authenticates SecOC PDUs of a zonal gateway. It takes authentic PDUs
from the routing engine on a 64-bit AXI4-Stream, generates or verifies their AES-128
CMAC, and hands secured or verified PDUs back on a second 64-bit AXI4-Stream, in the
order in which they arrived. Software configures contexts, freshness counters and
keys over AXI4-Lite. A 272-bit bus of the switch core crosses the block through two
register stages and is otherwise unrelated to it.

This document gives everything that is seen at the ports and registers, fully enough
to verify the block from it. The floorplan, clocking and derived budgets are in the
specification.

Ports
-----

All inputs and outputs are active high unless the name ends in ``_n`` or is
``aresetn``. Every stream and pass-through port is registered inside the block, next
to its pin, except ``m_axis_tready``, which enables the egress output register in the
same cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 125 MHz
   * - ``aclk``
     - in
     - 1
     -
     - Control clock, 62.5 MHz, from the same source as ``clk``; each rising edge
       of ``aclk`` coincides with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - (clk)
     - Core reset, active low
   * - ``aresetn``
     - in
     - 1
     - (aclk)
     - Control reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - Ingress data
   * - ``s_axis_tkeep``
     - in
     - 8
     - clk
     - Ingress byte enables, read on the last beat only
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Last beat of a PDU
   * - ``s_axis_tuser``
     - in
     - 26
     - clk
     - {direction, context index, data ID}, read on the first beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - Ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - Ingress ready, driven by a register. It is high whenever the ingress can
       take a beat, whatever TVALID
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - Egress data
   * - ``m_axis_tkeep``
     - out
     - 8
     - clk
     - Egress byte enables
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Last beat of a PDU
   * - ``m_axis_tuser``
     - out
     - 28
     - clk
     - {error, verify pass, direction, context index, data ID}
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Egress beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - Egress ready
   * - ``pt_in_data``, ``pt_in_side``
     - in
     - 256, 16
     - clk
     - Pass-through bus of the switch core, in
   * - ``pt_out_data``, ``pt_out_side``
     - out
     - 256, 16
     - clk
     - Pass-through bus, out: the input delayed by exactly two ``clk`` cycles
   * - ``s_axil_*``
     - both
     - 106 pins
     - aclk
     - AXI4-Lite slave: ``awaddr``/``araddr`` 12 bits, ``wdata``/``rdata`` 32
       bits, ``wstrb`` 4, ``bresp``/``rresp`` 2, and the valid and ready of each
       channel; no ``awprot``/``arprot``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode: the reset pins act directly; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - Scan chains 0 to 7 (chain 7 on ``aclk``)

PDU streams
-----------

Both streams follow AXI4-Stream. A beat transfers when TVALID and TREADY are both
high at a rising edge of ``clk``. Byte *k* of a beat is ``tdata[8k+7:8k]`` and byte 0
comes first in the PDU. Every beat of a PDU except the last is full, and its TKEEP is
not read. The last beat (TLAST = 1) holds *n* bytes, where *n* is the index of the
highest set TKEEP bit plus one, or 0 when TKEEP is 0. TKEEP on the last beat must be
contiguous from bit 0. A PDU therefore has 8 x (beats - 1) + *n* bytes.

TUSER is read on the first beat of each ingress PDU and ignored on the others. On
egress, TUSER is the same on every beat of a PDU.

.. list-table:: Ingress TUSER
   :header-rows: 1

   * - Bits
     - Field
   * - 25
     - direction: 0 generate, 1 verify
   * - 24:16
     - context index, 0 to 511
   * - 15:0
     - data ID

.. list-table:: Egress TUSER
   :header-rows: 1

   * - Bits
     - Field
   * - 27
     - error: the PDU was refused (see Errors)
   * - 26
     - verify pass; 1 on every generated PDU, 0 on every errored PDU
   * - 25
     - direction, as received
   * - 24:16
     - context index, as received
   * - 15:0
     - data ID, as received

Egress PDUs leave in ingress order, whatever their direction, length or context.
Every egress beat before the last of its PDU has TKEEP = FF.
TVALID, TDATA, TKEEP, TLAST and TUSER hold while TVALID is high and TREADY is low.
Bytes beyond *n* in the last egress beat are 0.

Contexts
--------

Each of the 512 contexts has a 32-bit context word and a 64-bit freshness counter.

.. list-table:: Context word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 5:0
     - key slot
     - 0 to 63
   * - 9:6
     - truncated freshness length FV, in bytes
     - 0 to 8; 9 to 15 are invalid
   * - 14:10
     - truncated MAC length ML, in bytes
     - 1 to 16; 0 and 17 to 31 are invalid
   * - 15
     - valid
     - 0: the context is not configured
   * - 31:16
     - reserved
     - stored and read back as written; no effect

The counter C holds the last freshness value that was used by a generated PDU or
accepted by a verified one.

The 64 key slots each hold an AES-128 key, the CMAC subkey K1 derived from it, and an
installed flag. K2 is derived from K1 for each PDU. Keys cannot be read back.

Authentication
--------------

The MAC of a PDU is the AES-CMAC, as the CMAC standard defines it (NIST SP 800-38B),
under the key of the context's slot, over the message

   M = data ID (2 bytes, bits 15:8 first) || payload (L bytes) || F (8 bytes, most
   significant byte first)

where F is the PDU's full freshness value. The MAC is 16 bytes; its first ML bytes
form the truncated MAC TM. TF is the FV least significant bytes of F, most
significant of those first.

**Generate** (direction 0). The ingress PDU is the payload, 0 to 2,048 bytes.
F = C + 1. The egress PDU is payload || TF || TM, with error 0 and pass 1, and C
becomes F.

**Verify** (direction 1). The ingress PDU is payload || TF || TM as sent, so
L = N - FV - ML. The received TF is the value R. F is rebuilt from C and R:

* FV = 0: F = C + 1.
* FV = 8: F = R.
* otherwise, with w = 8 x FV, low = C mod 2\ :sup:`w` and upper = C >> w:
  F = upper x 2\ :sup:`w` + R when R > low, else (upper + 1) x 2\ :sup:`w` + R.

F is formed in 65 bits. The PDU passes when the received TM equals the first ML
bytes of the MAC computed with this F, and C < F < 2\ :sup:`64`. The egress PDU is
the payload alone (TF and TM removed), with error 0 and pass set as found, so a
failed PDU is delivered too, flagged. C becomes F only when the PDU passes.

A verified PDU with L = 0 leaves as one beat with TKEEP = 0 and TLAST = 1.

Errors
------

A PDU is refused, and no MAC is computed for it, when any of these holds:

* its context word has valid = 0, FV above 8, or ML of 0 or above 16;
* its key slot is not installed;
* it is longer than 2,048 bytes;
* it is a verify PDU shorter than FV + ML bytes;
* it is a generate PDU and C = 2\ :sup:`64` - 1.

A refused PDU leaves, in its place in the order, as one beat: TDATA = 0, TKEEP = 0,
TLAST = 1, error = 1, pass = 0, and direction, context index and data ID as received.
Its counter is not written. Every beat of a refused PDU is still taken from the
ingress stream.

Ordering and shared resources
-----------------------------

A PDU reads its context's counter only after the previous PDU of the same context
has left the counter as it will stay (written, or retired without a write). Every
PDU therefore sees its predecessor's counter, and PDUs of one context are
authenticated strictly one after the other. PDUs of different contexts overlap.

The table below gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Two PDUs of one context
     - The second waits until the first retires, then sees the counter that the
       first left.
   * - Counter write (FRESH_HI) and PDUs of its context
     - PDUs that reached context lookup before the write was taken by the core
       finish first, with the old counter; the write then lands; later PDUs see
       the written value. When a PDU reaches lookup in the same cycle in which the
       write is taken, the order is free. Every PDU whose last ingress beat is
       taken after the write's OKAY response comes after the write, so the first
       of them sees the written value.
   * - Counter read (FRESH_LO) and PDUs of its context
     - The read waits until every PDU of that context that has passed context
       lookup has retired, and returns a complete 64-bit value, never a mix of
       two writes. A PDU whose first egress beat has left has passed lookup, so
       a read whose address handshake comes after that beat returns the counter
       that this PDU left, or that of a later PDU. A read never counts a PDU
       whose first ingress beat is taken after the read's response. For a PDU
       between these two points the read returns the counter before or after
       it.
   * - Counter read or write and a PDU of its context that waits in lookup for a
       record
     - The access waits until that PDU takes its record, which happens only as
       PDUs leave the egress.
   * - Counter write (FRESH_HI) and the write-back of another context
     - Both land whole. Port B of the counter memory takes one writer a cycle,
       so the write-back waits one cycle when the two meet.
   * - Context word write (CTX_WORD) and PDUs of that context
     - A PDU uses the word that it read at lookup. When a write and a lookup of
       the same context meet in one cycle, the order is free, and the PDU sees
       either the old or the new word, never a mix. A PDU whose last ingress beat
       is taken after the write's OKAY response uses the new word.
   * - Key install and PDUs of its slot
     - PDUs that already read the slot's key finish with the old key and K1; the
       install waits for them. PDUs of the slot that reach the key read during
       the install wait for it and then use the new key and its K1. A key and a K1
       of different installs are never used together. Where a PDU and an install
       meet in one cycle, the order is free. A PDU whose last ingress beat is
       taken after the install's OKAY response uses the new key and its K1.
   * - Two core accesses
     - The core carries them out one at a time, in either order when both channels
       wait. A read returns the value before or after the write, never a mix. An
       access waits while the one before it waits, for example an install for its
       slot's PDUs.
   * - Two key installs
     - They are taken one after the other in the order of their AXI4-Lite writes.
   * - Lock write (KEY_CMD = 2) and a STATUS read, lock revisions
     - A read whose address handshake comes after the lock write's response
       handshake returns bit 2 set. A read that is outstanding together with the
       lock write returns bit 2 set or clear; the order is free. The same holds
       for a refused install and bit 3.
   * - Lock write and an install, lock revisions
     - The install whose write the slave takes first is carried out first; one
       taken after the lock write is refused. An install that the core took
       before a control reset is the exception (see Key-store lock).
   * - Statistics read and a PDU retiring
     - The read returns the count before or after that PDU; the order is free.
   * - Staging memory
     - Internal. Ingress stalls (TREADY low) while it is full; software has no
       access.

Control registers
-----------------

The AXI4-Lite slave decodes ``awaddr``/``araddr`` bits 11:2; bits 1:0 are ignored.
Reads and writes are independent channels and may be outstanding together; each
returns one response. A write is taken when AW and W have both been received. Only
full-word writes are accepted: a write with WSTRB other than 1111 completes with
SLVERR and changes nothing. A read of an unmapped or write-only address returns 0
with OKAY for write-only registers and SLVERR for unmapped ones; a write to a
read-only or unmapped address completes with SLVERR and changes nothing.

Registers marked *core* need the core: the access is carried out in the ``clk``
domain, and its response is given only when the core has finished it. While
``rst_n`` is asserted such an access completes with SLVERR; while the core clears
its context table after reset, the access waits (see Resets).

A PDU that has read its context word and counter in context lookup and waits there
for a free record gives these reads back while a core access needs the context table
or port A of the counter memory, and reads again once the access has used the port.
A CTX_WORD access, and a FRESH_LO read of a context with no PDU in flight, is
therefore answered within a few tens of cycles even while ``m_axis_tready`` is held
low.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 8 60

   * - Offset
     - Name
     - Access
     - Core
     - Function
   * - 0x000
     - ID
     - RO
     -
     - 0x5343_0100: block code and version 1.0
   * - 0x004
     - STATUS
     - RO
     -
     - bit 0 core ready: out of reset and context table cleared; bit 1 a command
       is pending in the core; other bits 0. The lock revisions add bits 2 and 3
       (see Key-store lock)
   * - 0x008
     - CTX_INDEX
     - RW
     -
     - bits 8:0, the context used by CTX_WORD, FRESH_LO and FRESH_HI; other
       bits read 0; reset 0
   * - 0x00C
     - CTX_WORD
     - RW
     - yes
     - the context word of CTX_INDEX
   * - 0x010
     - FRESH_LO
     - RW
     - yes (read)
     - write: stages counter bits 31:0 in the register, without touching the
       core. Read: returns bits 31:0 of the counter of CTX_INDEX, and captures
       bits 63:32 of the same value for FRESH_HI
   * - 0x014
     - FRESH_HI
     - RW
     - yes (write)
     - write: writes {written value, staged bits 31:0} as the counter of
       CTX_INDEX. Read: returns the high word captured by the last FRESH_LO read
       that completed with OKAY (0 after a control reset), without touching the
       core
   * - 0x018
     - KEY_SLOT
     - RW
     -
     - bits 5:0, the slot used by KEY_CMD and KEY_W0 to KEY_W3; other bits
       read 0; reset 0
   * - 0x01C
     - KEY_CMD
     - WO
     - yes (install)
     - writing 1 to bit 0 installs the key staged in KEY_W0 to KEY_W3 into
       KEY_SLOT, and the response is given once K1 is written. A write with bit 0
       clear does not use the core. Other bits are ignored. The lock revisions add
       bit 1 (see Key-store lock)
   * - 0x020 to 0x02C
     - KEY_W0 to KEY_W3
     - WO
     -
     - staged key: KEY_W0 holds key bytes 0 to 3 with byte 0 in bits 31:24, and so
       on to KEY_W3 with bytes 12 to 15
   * - 0x030
     - SLOT_LO
     - RO
     - yes
     - installed flags of slots 31 to 0 (bit *i* is slot *i*)
   * - 0x034
     - SLOT_HI
     - RO
     - yes
     - installed flags of slots 63 to 32
   * - 0x040
     - CNT_GENERATED
     - RO
     - yes
     - generate PDUs sent without error
   * - 0x044
     - CNT_PASSED
     - RO
     - yes
     - verify PDUs that passed
   * - 0x048
     - CNT_FAILED
     - RO
     - yes
     - verify PDUs that failed (error 0, pass 0)
   * - 0x04C
     - CNT_ERRORS
     - RO
     - yes
     - PDUs refused with error 1

The four statistics counters count PDUs as they leave the tag unit, stop at
2\ :sup:`32` - 1 and are cleared by the core reset. Staged and captured values
(CTX_INDEX, KEY_SLOT, KEY_W0 to KEY_W3, the staged low word and the captured high
word) are cleared by the control reset.

A 64-bit counter is written with FRESH_LO then FRESH_HI, and read with FRESH_LO then
FRESH_HI; the core sees each as one access.

Resets
------

Both resets are active low and may be asserted and released at any time. Each is
sampled by two registers on its own clock, so it acts on the logic behind it at a
clock edge, in assertion and in release. With ``test_mode`` high the pins act
directly.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears the core: every PDU in flight is lost, ``s_axis_tready`` and
       ``m_axis_tvalid`` fall within 3 ``clk`` cycles of the assertion, the
       statistics counters and every slot's installed flag are cleared. After the
       release the core writes 0 to all 512 context words, one a cycle, while
       ``s_axis_tready`` stays low and STATUS bit 0 reads 0. ``s_axis_tready``
       rises, and STATUS bit 0 reads 1, at most 530 ``clk`` cycles after the
       release (and no earlier than 512). The counters and the key memories keep
       their contents. A
       counter or key write that is being clocked into memory when the reset
       acts either completes or does not happen; no other address is written.
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - Clears the AXI4-Lite slave and its staged values, and in the lock revisions
       the key-store lock and its refusal flag. ``awready``, ``wready``
       and ``arready`` are low, and ``bvalid`` and ``rvalid`` fall, within 3
       ``aclk`` cycles of the assertion and until 3 ``aclk`` cycles after the
       release. A command that the core has already taken is completed by the
       core, without a response, and a core access after the reset waits until
       it has finished; one it has not taken is dropped. An access
       whose response has not been taken when the reset is asserted may still
       get its normal response within those 3 cycles, or none. The core and its
       traffic are not affected.
   * - both
     - the longer of the two
     - Each acts as above; the order of release is free.

A core access that meets a core reset ends as follows. An OKAY response means
that it was carried out in full. SLVERR means that it was refused or cut short: a
counter write or key install then either landed whole or not at all, and no other
context or slot was written; a context word reads 0 after the reset in either case,
because the table is cleared. Because the core's reset state reaches the control
logic through synchronizers, an access that starts within 8 ``aclk`` cycles of the
release of ``rst_n`` may still complete with SLVERR.

The pass-through registers have no reset and keep moving data in every reset.

After a core reset the ingress takes the next beat it accepts as the first beat of a
new PDU, and an egress PDU that was leaving is cut short without TLAST. The routing
engine and the switch core are expected to be reset with the block, so this does not
arise in normal use.

Key-store lock
--------------

The lock revisions (``base_keylock`` and ``eco_keylock``) let you lock the key store
once every key is installed. The base and I/O revisions of release 1.0 do not have
the lock. In them KEY_CMD bit 1 is ignored and STATUS bits 2 and 3 read 0.

You install the keys as usual and then write 2 to KEY_CMD (bit 1 set, bit 0 clear).
From then on every install is refused, and PDUs keep using the keys installed
before the lock. The lock holds until the next control reset, so you set it again
after every ``aresetn``. In the lock revisions the two registers read as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 8 60

   * - Offset
     - Name
     - Access
     - Core
     - Function
   * - 0x004
     - STATUS
     - RO
     -
     - bit 0 core ready; bit 1 a command is pending in the core; bit 2 the key
       store is locked; bit 3 an install was refused by the lock since the last
       control reset; other bits 0
   * - 0x01C
     - KEY_CMD
     - WO
     - yes (install)
     - bit 0 = 1 installs the staged key into KEY_SLOT as in release 1.0, or is
       refused while the key store is locked. Bit 1 = 1 with bit 0 = 0 locks the
       key store, with an OKAY response. Bit 1 is read only in a write with bit 0
       clear, so a write of 3 installs and does not lock. Writing 0 does nothing

The rules of the lock:

* As for every register, only a full-word write counts. A KEY_CMD write with WSTRB
  other than 1111 completes with SLVERR and neither locks nor installs.
* A lock write while the key store is locked completes with OKAY and changes
  nothing.
* While the key store is locked, a KEY_CMD write with bit 0 set completes with
  SLVERR without waiting for the core. No key or K1 is written, no K1 is derived,
  and no command reaches the core. The slot keeps its key, K1 and installed flag,
  and KEY_SLOT and KEY_W0 to KEY_W3 keep their staged values.
* The AXI4-Lite slave takes one write at a time, so an install taken before the
  lock write completes normally and every install taken after it is refused.
* A control reset does not stop an install that the core has already taken (see
  Resets). That install still writes its key and K1 after the reset, and STATUS
  bit 1 clears only after both are written. After a control reset, read STATUS until bit 1 is 0
  before you write the lock, because a lock written earlier does not hold back
  that install.
* The lock write, a refused install and a write with a partial WSTRB never wait for
  the core. Each is answered by the slave in every state of the core, also while
  ``rst_n`` is asserted and while the core clears its context table: BVALID rises
  at the ``aclk`` edge after the one that takes the later of AW and W. The lock
  write gets OKAY and locks, and a refused install gets SLVERR.
* STATUS bit 3 is set by the first refused install and stays set until the next
  control reset. A KEY_CMD write with WSTRB other than 1111 never sets it. The block counts refused commands nowhere else, because
  CNT_ERRORS counts refused PDUs only. Bit 3 is therefore the one record of a
  refused install, and software that needs a count must keep its own.
* Only ``aresetn`` clears bits 2 and 3. A core reset leaves them set but clears
  every slot's installed flag, as it always does. After a core reset in a locked
  block no slot is installed, and every PDU is refused (error 1) until a control
  reset clears the lock and you install the keys again. To avoid that state,
  assert ``aresetn`` with every ``rst_n`` in the lock revisions.

The ID register reads the same in every revision, and in the base and I/O revisions
a lock write gets OKAY and does nothing. Read STATUS after the lock write: bit 2
reads 1 only in a lock revision that has locked.

The two lock registers are scan registers on chain 7, like every other register, so
a scan shift can set or clear them. The lock holds in functional mode only. After
any use of scan, assert ``aresetn`` and set the lock again, and keep ``test_mode``
and ``scan_en`` out of reach of the software that the lock is meant to stop.

Pass-through
------------

``pt_out_data`` and ``pt_out_side`` equal ``pt_in_data`` and ``pt_in_side`` of two
``clk`` cycles earlier. The bus is not read or changed by the block.

Performance
-----------

With two engines the block computes one AES block every 5 cycles (3.2 Gb/s of MAC
input), so one-block PDUs (L of 6 bytes or less) on different contexts are taken
every 5 cycles. A one-block PDU into an idle block leaves its last egress beat at
most 30 cycles after its last ingress beat is taken, with ``m_axis_tready`` held
high.

The blocks of one PDU are chained, so each PDU runs on one engine thread at 20
cycles a block, and the rate holds only while four PDUs have blocks left. PDUs leave
in ingress order, and at most eight hold a record, from context lookup until they have
retired and their last beat is loaded for egress. With ``m_axis_tready`` held low the
block therefore takes up to eleven one-beat PDUs that have not left: eight with a
record, among them the one whose beat waits in the egress output register, one in
context lookup and two in the ingress port registers.

Each limit in the table is the rate of a long stream once it has settled, with
``m_axis_tready`` held high and every PDU on a context of one FV and ML: the cycles
between the last egress beats of two of its PDUs whose places in the stream differ
by a multiple of four (of two with one engine), divided by the blocks of the PDUs
after the first of the two. PDUs that arrive back to back on free threads start
together and so finish in groups of four, and a window that ends part-way through a
group reads high or low by up to that group's spread. A stream has settled once its
last egress beats repeat with a period of one or two groups, so that every eight PDUs
in a row (four with one engine) take the same number of cycles. A stream of long
PDUs, and an alternating stream that starts with a verify PDU, can take well over 100
PDUs to settle, because a thread whose PDU comes late moves its finish away from the
others' only a few cycles at a time. The testbench therefore measures each stream of
one length over 300 PDUs, from the 200th PDU's last egress beat to the 280th's, and
reports the shortest and longest group and pair of groups in that window. Every
stream that it and ``make rate-sweep`` measure has settled in that window, except
the alternating streams of 24 to 30 bytes below.
Measured from the sixth PDU of a short stream to its last, the figure can read
above the limit where the settled stream meets it. The rows without a limit give
the figures of single runs, measured as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stream
     - Cycles per block
     - Measured by
   * - One-block PDUs, different contexts
     - 5.0 (limit)
     - 5.00, ``cycles_per_block``, run ``test=workload,seed=1``: 320 PDUs on 32
       contexts of mixed FV and ML, from the 80th PDU's last egress beat to the
       320th's
   * - PDUs of one length up to 768 bytes, different contexts
     - 5.0 (limit)
     - 5.000 at worst, from ``uniform_worst_cycles_per_block`` of run
       ``test=rates,seed=12`` (81 streams). ``make rate-sweep`` finds 1 of 9,132
       streams above the limit, one that has not settled in its window (below).
   * - PDUs of 9 to 744 bytes, different contexts
     - no limit
     - 5.20, ``mixed_distinct_cycles_per_block``, run ``test=rates,seed=12``: 40
       PDUs on 12 contexts of mixed FV and ML, from the sixth PDU's last egress beat
       to the last PDU's
   * - PDUs of 9 to 744 bytes over six contexts
     - no limit
     - 5.32, ``multi_block_cycles_per_block``, run ``test=backpressure,seed=7``: 40
       PDUs whose lengths step by 389 bytes modulo 736, from the sixth PDU's last
       egress beat to the last PDU's
   * - PDUs of 1,000 to 2,048 bytes over six contexts
     - no limit
     - 9.85, ``long_pdu_cycles_per_block``, run ``test=backpressure,seed=7``: 10
       PDUs, from the first PDU's first ingress beat to the last PDU's last egress
       beat

A stream of one length is one of six kinds, each on different contexts in turn:
generate PDUs with one payload length, verify PDUs with one payload length, and
generate and verify PDUs alternating with one payload length or with one PDU
length, starting with either direction. A verify PDU carries FV + ML bytes after
its payload, so with one payload length it is longer on ingress (at most 768 bytes,
with the payload cut back to fit), and with one PDU length its payload is shorter
and can take a block fewer.

With two engines every stream of these kinds that has settled in the window meets the
limit. ``make rate-sweep`` measures every length of 0 to 768 bytes (24 to 768 for one
PDU length) in each kind, on twelve contexts of FV 4 and ML 8 and on twelve of FV 8
and ML 16, and finds 1 of 9,132 streams above the limit: the alternating stream of
24-byte PDUs with one PDU length that starts with a generate PDU, on FV 8, ML 16
contexts, at 5.006.

PDUs of 24 to 30 bytes on FV 8, ML 16 contexts, alternating with one PDU length,
take 3 blocks (generate) and 1 block (verify), and their groups do not repeat within
the window, whichever direction comes first. They read 4.956 to 5.006 cycles per block
there. Such a stream needs the eighth record: a verify PDU that finishes while the
generate PDU before it still runs keeps its record until that PDU has left. No engine
thread waits between blocks in any of these fourteen windows (``make rate-gaps``), so
the engines run at one block every 5
cycles, and the reading departs from 5.0 only because the window's two ends fall at
different places in their groups. Over PDUs 200 to 960 of a 1,000-PDU stream of 24
bytes, in which no engine thread waits either, the last egress beats read 4.999
cycles per block.

These figures are for ``NUM_ENGINES`` = 2. With one engine the block has two threads
and six records, each limit is 10.0 cycles per block, and up to nine one-beat PDUs are
taken while ``m_axis_tready`` is held low. With one engine every stream of the rates
run (``make rates-one-engine``) and of ``make rate-sweep ENGINES=1`` meets 10.0.

PDUs longer than 768 bytes get less, because only four PDUs fit in staging at once.

Mixed lengths can run slower than a single length because PDUs leave in order. While
a long PDU runs on its thread, the short PDUs behind it finish and keep their records
until it has left, and a free thread has no PDU to start once every record is taken.
Over six contexts a PDU also waits for the PDU before it on its own context (see
Ordering and shared resources).

Block timing
~~~~~~~~~~~~

You can work out the cycle in which each block starts, and with it each egress beat,
from the rules in this section. Cycles are counted in rising ``clk`` edges, an event
belongs to the cycle of the edge that registers it, and ``m_axis_tready`` is held
high.

**Threads.** The block has four engine threads: threads 0 and 1 in engine 0, threads
2 and 3 in engine 1. A thread that starts a block in cycle *s* finishes it in cycle
*s* + 20 and can start its next block in that same cycle.

**Context lookup.** Lookup takes the record of a PDU in the fourth cycle after the
PDU's last ingress beat, and no sooner than 3 cycles after it took the record of the
PDU before. It waits while the PDU's context has a PDU in flight, while every record
is taken and while a core access holds the context table or port A of the counter
memory.

**Staging.** Every ingress beat of a PDU of at most 2,048 bytes is written into the
512-beat staging ring in order. The ingress takes such a beat only in a cycle in
which fewer than 512 beats are held, and a beat is held from the cycle after it is
taken. Beats are given back in ring order by the oldest PDU that holds a record. In
cycle *c* that PDU gives back, beyond what it has given back already, as many of its
first beats as both of these counts allow:

* the egress: the staged beats of the PDU that have entered the egress output
  register before cycle *c*, or all its beats once its last beat has;
* the assembler: every beat when the PDU's MAC has been taken before cycle *c*, or
  when the PDU is refused, else 2\ *k* + 2 beats for the last block *k* of the PDU
  that has started, or moved to its thread's prepared block, before cycle *c*, and
  else none.

In the cycle in which its record is freed, the PDU gives back the rest of its beats.
Beats given back in cycle *c* are no longer held from cycle *c* + 2.

**Staged beats and lead.** Block *k* of a PDU, counted from 0, reads payload beat
2\ *k* from staging when the payload has more than 16\ *k* bytes, and beat
2\ *k* + 1 when it has more than 16\ *k* + 8 bytes. Block 0 of a PDU of at most four
ingress beats does not read beat 0, which the PDU's record keeps. A block's lead is
5 cycles if it reads beat 2\ *k* + 1, else 4 if it reads beat 2\ *k*, else 3. A key
install has a lead of 4 cycles.

**Selection.** The assembler prepares one block at a time. It selects the block in
one cycle, holds it in the selection register in the next cycle and then assembles it
in the job register, which it holds from cycle *c* + 2 until the register frees. A
block selected in cycle *c* is assembled in cycle *c* plus its lead. The assembler reads beat 2\ *k* from staging in the cycle of the selection and
beat 2\ *k* + 1 in the cycle after it.

A first block or an install starts in the first cycle from its assembly on in which a
thread can take it (below). A next block starts in the cycle of its assembly if its
thread can start then. Otherwise it moves in that cycle to its thread's prepared
block, and the thread starts it in the first cycle from then on in which it can start,
which is the cycle in which it finishes its current block. Each thread has one
prepared block, so a thread's next block is selected only once the block before it
has started. The job register frees in the cycle in which its block starts or moves.

The assembler never selects in the cycle after a selection, nor in the cycle after
that when the selection was made two cycles before the job register frees. Apart from
those cycles it can select while the job register is empty, in the cycle in which it
frees, and in each of the two cycles before it frees for certain. A block selected in the second
cycle before that waits one more cycle in the selection register and takes the job
register from cycle *c* + 3, and it is still assembled in cycle *c* plus its lead.
A next block frees the job register in the cycle of its assembly. A first block is
certain to start:

* in the next cycle, from the cycle before its assembly on, when a thread is free and
  takes its turn in the next cycle, or finishes the last block of its PDU in the next
  cycle;
* in the cycle after next, from two cycles before its assembly on, when it is not
  certain to start in the next cycle and a thread is free and takes its turn in this
  cycle, or finishes the last block of its PDU in the cycle after next.

The first block will take the lowest-numbered such thread, so that thread does not
count as room for a block selected in this cycle. A key install frees the job register
only in the cycle in which it starts, and it is selected only while the register is
empty or frees in this cycle or the next.

In a cycle in which it can select, the assembler takes the first of these that waits:

1. The next block of a PDU in flight, from as many cycles before its thread finishes
   the current block as the next block's own lead.
2. A key install, when a thread is free or finishes the last block of its PDU within
   4 cycles.
3. The first block of the oldest PDU whose first block is not yet selected, from the
   cycle in which lookup takes its record, when a thread is free or finishes the last
   block of its PDU within the first block's lead.
4. The next block of a PDU in flight, from its lead plus 12 cycles before its thread
   finishes the current block. It waits while the first block of item 3 waits and a
   thread is free or finishes the last block of its PDU within that first block's
   lead plus 3 cycles.

Of several next blocks, the one whose thread finishes soonest, less the next block's
lead, goes first, and of a tie the one on the lowest-numbered thread, whatever the
order of their PDUs. A thread on which a block starts in the same cycle does not count
as room. A first block or an install goes to the lowest-numbered thread that is free
in its start cycle and has its turn then, and a thread is free in the cycle in which
it finishes the last block of its PDU. A refused PDU takes no block and passes the
assembler without a selection.

**Engine turns.** The two threads of an engine take turns to start, one cycle each,
while the engine's clock runs. That clock runs from the cycle after the assembler
selects any block to the cycle in which the job register frees, while a thread of the
engine computes, and in the cycle in which one of its threads finishes. While the
clock is stopped, the turn stays with one thread:

* after a core reset, thread 0 of each engine (threads 0 and 2);
* after an engine falls idle, the thread other than the one that finished last.

If the assembler selects a block in cycle *s* while an engine is stopped, the thread
that holds the turn can start in cycles *s* + 1, *s* + 3, *s* + 5 and so on, and the
other thread in the cycles between.

**Egress.** PDUs leave in order, at least one idle cycle apart. The head, the PDU
that leaves next, moves on in the cycle in which the last beat of its PDU enters the
output register, one cycle before that beat leaves. It loads the next PDU in the
cycle after it moves to it, and the PDU's first beat can leave 2 cycles after that,
which is 2 cycles after the last beat of the PDU before. Beats leave at most one a
cycle. The head, and the read side below, load a PDU no sooner than 2 cycles after
lookup takes its record and no sooner than the cycle after the assembler selects its
first block or passes it as refused.

A beat needs no staging read when it carries payload beat 0 kept in the record, only
TF and TM bytes, or the one beat of a refused PDU. The beats of a generate PDU that
carry MAC bytes can leave from the cycle after its last block finishes. A verify PDU
leaves only after its compare.

The egress reads payload beats from staging into a FIFO of four beats. Its read side
runs up to one PDU ahead of the head and follows these rules:

* It moves to the next PDU in the first cycle in which it is done with its present
  PDU and the head has already moved to that PDU.
* It loads a PDU in the cycle after it moves to it.
* From the cycle after it loads a PDU, it issues one read a cycle while fewer than
  four of its beats wait in the FIFO or are on their way there, and not in a cycle in
  which the assembler reads staging. A place in the FIFO is free again in the cycle
  in which its beat leaves.
* It is done with a PDU in the cycle after the PDU's last read, or, for a PDU that
  reads no staged beat, in the cycle after it loads the PDU.
* A beat read in cycle *t* can leave in cycle *t* + 5.

Staged beats therefore leave at most four in any five cycles, and the first staged
beats of the next PDU can already wait in the FIFO when the last beat of the head
leaves.

Let *b* be a PDU's number of egress beats and *s* the number of payload beats that it
reads from staging. The PDU leaves its last beat no earlier than *b* + 1 cycles after
the last beat of the PDU before it, and no earlier than
*b* + 1 + floor((*s* - 1) / 4) cycles after it when *s* is 1 or more. A generate PDU
also leaves its last beat no earlier than cycle *f* + *m*, where *f* is the cycle in
which its last block finishes and *m* the number of its beats that carry MAC bytes.
When the head can load the PDU in the cycle after it moves to it, a refused PDU and a
generate PDU with *s* = 0 leave their last beat exactly at the later of these bounds.
When *s* is 1 or more, the read side's rules decide whether each staged beat waits in
the FIFO when it is due, and the PDU reaches the bound only if it does.

For a one-block PDU into an idle block, with its last ingress beat in cycle 0, lookup
takes its record and the assembler selects the block in cycle 4, the block runs from
cycle 7 to 27, and the last beat of a 30-byte secured PDU leaves in cycle 30. In the
tie case of ``test=resets,seed=8``, five generate PDUs of 8, 2, 8, 8 and 104 bytes
follow each other after engine 1 has fallen idle with the turn on thread 3. These
rules give their last egress beats 48, 52, 56, 59 and 194 cycles after the first
PDU's last ingress beat, the cycles that the RTL shows in that run.
