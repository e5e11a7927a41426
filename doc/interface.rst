Interface
=========

This page gives everything that is visible at the ports of ``rdc``: the pins, the timing of each
port group against its clock, the register and memory map seen over AHB-Lite, and the outcome
wherever two requests can meet on one address or resource. The arithmetic behind the sample and
code ports is in the specification, section "Datapath".

Ports
-----

Every input is sampled, and every output driven, by a register on the rising edge of its clock.
Bit 0 is the least significant bit. Multi-bit samples and codes are two's complement unless the
table says unsigned.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``sclk``
     - in
     - 1
     - sample clock, 1.0625 GHz at the outermost zone (941.18 ps), slower inward
   * - ``hclk``
     - in
     - 1
     - AHB clock, 250 MHz, asynchronous to ``sclk``
   * - ``refclk``
     - in
     - 1
     - crystal reference, 50 MHz, asynchronous to both
   * - ``tclk``
     - in
     - 1
     - scan shift clock, 100 MHz, used only with ``scan_mode`` = 1
   * - ``sclk_rst_n``, ``hclk_rst_n``, ``refclk_rst_n``
     - in
     - 1 each
     - active-low resets, asynchronous at the pin, each synchronized in its own domain
   * - ``scan_mode``
     - in
     - 1
     - 1 selects ``tclk`` on every clock mux; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - shift enable of every scan flop and test enable of every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - chain inputs and outputs; ``scan_out`` is 0 until the chains are stitched in the layout

.. list-table:: West edge, analog front end, ``sclk``
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``afe_sample[23:0]``
     - in
     - 24
     - four 6-bit ADC samples per cycle, phase p in bits 6p+5:6p, phase 0 the oldest
   * - ``afe_pi_code[7:0]``
     - out
     - 8
     - phase-interpolator code, unsigned, wraps from 255 to 0; reset value 0x00
   * - ``afe_vga_code[7:0]``
     - out
     - 8
     - amplifier gain code, unsigned; reset value 0x80

.. list-table:: East edge, detector, ``sclk``
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``det_sample[31:0]``
     - out
     - 32
     - four equalized samples, phase p in bits 8p+7:8p, each in 6.2 fixed point (LSB 1/4 of an
       ADC step); all zero while ``det_valid`` is 0
   * - ``det_valid``
     - out
     - 1
     - the four samples belong to a sector and are valid

.. list-table:: North edge, formatter, ``sclk``
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``fmt_read_gate``
     - in
     - 1
     - high for the duration of a sector read
   * - ``fmt_servo_gate``
     - in
     - 1
     - high while the head passes a servo wedge
   * - ``fmt_head_zone[8:0]``
     - in
     - 9
     - coefficient set index s, sampled with the read-gate rise that starts a sector

.. list-table:: North edge, AHB-Lite slave, ``hclk``
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - AHB-Lite slave inputs; ``ahb_hburst`` and ``ahb_hprot`` are not used, and only
       ``ahb_htrans[1]`` is decoded (NONSEQ and SEQ are transfers, IDLE and BUSY are not)
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - 
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - level interrupt, ``hclk``: any bit set in both IRQ_STATUS and IRQ_ENABLE

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. External hold is 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``afe_sample``, ``afe_pi_code``, ``afe_vga_code``
     - ``sclk``
     - 330 ps
     - 330 ps
   * - ``det_sample``, ``det_valid``
     - ``sclk``
     - 
     - 420 ps
   * - ``fmt_read_gate``, ``fmt_servo_gate``, ``fmt_head_zone``
     - ``sclk``
     - 470 ps
     - 
   * - ``ahb_*``, ``irq``
     - ``hclk``
     - 2.0 ns
     - 2.0 ns

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and clocks by ``BUFx4_ASAP7_75t_R``; every output
drives 5 fF.

Sample stream
-------------

Cycle t below means the sclk edge t. A signal's value "at t" is the value that a register holds
after edge t. The formatter and front end inputs are sampled at every edge.

A sample group is the four samples on ``afe_sample`` at one edge. The group sampled at edge e is
*valid* when, at that same edge, ``fmt_read_gate`` is 1 and ``fmt_servo_gate`` is 0, the read
gate was also 1 at edge e-1, and the sector controller was in its RUN state at e-1. A valid group appears on ``det_sample`` with
``det_valid`` = 1 at edge e+7, in order, one group per cycle, so a sector that runs for n cycles
with the servo gate low delivers 4n samples. Groups that are not valid never appear:
``det_valid`` is 0 and ``det_sample`` is zero at every other edge.

Sector sequence, at the ports:

1. The read gate is sampled 1 at edge k while the controller is idle and *armed*. The
   controller is armed when it has sampled the read gate at 0 at least once since the end of
   the last ``sclk`` reset or the last sector start. ``fmt_head_zone`` sampled at edge k selects
   the set.
2. Edges k+1 to k+3 load the set. The first group that can be valid is the one sampled at edge
   k+5, and it meets the loaded taps, target, seeds and loop gains.
3. The sector runs while the read gate stays 1. While the servo gate is 1 the groups are not
   valid, the loops, LMS and capture hold, and the sector resumes with the next valid group when
   the servo gate falls, without a reload. A read-gate rise while the servo gate is 1 starts the
   sector at the first edge that samples the servo gate at 0 with the read gate still 1.
4. The read gate sampled 0 at edge j ends the sector. The group sampled at edge j is not valid.
   The last valid sample leaves ``det_sample`` by edge j+6 and the phase code takes its last
   update at edge j+11. The set is written back to the store (when adaptation ran) at edge j+13,
   and the controller is idle again from edge j+15.
5. A read-gate rise at or after edge j, before the controller is idle, starts the next sector at
   the first edge at which the controller is idle, is armed and samples the read gate at 1. The
   load of that sector then always returns the words just written back.

``afe_pi_code`` and ``afe_vga_code`` change only in response to valid groups and when a set is
loaded (the gain seed), and hold their values otherwise. The codes do not move while the read
gate is low.

AHB-Lite slave
--------------

The slave accepts single transfers and the beats of any burst alike (NONSEQ and SEQ), 32-bit
(``ahb_hsize`` = 2) and word aligned. A transfer of any other size, to an unaligned address, to
an address outside the map or to a coefficient-store address with w = 3, and any write to
capture memory, get a two-cycle ERROR response with no wait state: ``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high. So do the accesses that section "Resets" refuses and bridged
accesses while LOCKED is 1. A read of a capture bank that is not FULL, a refused commit (see
"Coefficient store") and an access to 0x118 or 0x11C get the same ERROR after the bridge's wait
states. Writes to read-only registers are ignored with OKAY. Reads of write-only fields and of
every bit that no table names return 0.

Transfers to the hclk registers complete with no wait state. Transfers to the sclk registers and
to both memories cross to ``sclk`` through the bridge and complete with wait states. A bridged
transfer that ``sclk`` does not answer within 64 ``hclk`` cycles of its address phase ends with
ERROR (the first ERROR cycle is the 64th edge after the address phase, so the data phase lasts
66 cycles) and sets the bridge lock (see below).

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - range
     - contents
     - domain
   * - 0x0000 to 0x001F
     - hclk registers
     - ``hclk``
   * - 0x0100 to 0x011F
     - sclk registers
     - ``sclk``, bridged
   * - 0x4000 to 0x4FFF
     - capture memory: bank b = addr[11], word w = addr[10:3], half h = addr[2]
     - ``sclk``, bridged, read only
   * - 0x8000 to 0xBFFF
     - coefficient store: set s = addr[13:5], word w = addr[4:3] (0 to 2), half h = addr[2]
     - ``sclk``, bridged

Half h = 0 is bits 31:0 of the 64-bit word and h = 1 bits 63:32. A coefficient-store address
with w = 3, every other address, and any write to capture memory get ERROR. Offsets 0x118 and
0x11C name no register, and accesses to them get ERROR after the bridge's wait states.

hclk registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5244_4301
     - block identifier and revision
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0003
     - [0] ADAPT_EN: LMS adapts and the set is written back; [1] CAPTURE_EN: sectors fill capture
       banks; [2] GATE_OPEN: all five regional clocks run continuously (debug)
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] CAPTURE_DONE, a bank was filled; [1] CAPTURE_OVERRUN, a sector found the next bank
       still owned by firmware; [2] ZONE_DONE, a zone measurement finished; [3] ACCESS_TIMEOUT,
       a bridged access timed out
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - one enable per IRQ_STATUS bit
   * - 0x010
     - ZONE_WINDOW
     - RW
     - 0x0000_0040
     - [15:0] measurement window in ``refclk`` cycles (0 is taken as 1), read when a measurement
       starts, so a write during a measurement applies to the next one
   * - 0x014
     - ZONE_CTRL
     - RW
     - 0
     - write [0] = 1 starts a measurement, and a read right after it returns BUSY = 1 and
       DONE = 0; read [0] BUSY, [1] DONE (cleared by a start)
   * - 0x018
     - ZONE_COUNT
     - RO
     - 0
     - [23:0] ``sclk`` cycles counted during the last window, saturating at 0xFF_FFFF; valid when
       DONE is 1
   * - 0x01C
     - BRIDGE_STATUS
     - RO
     - 
     - [0] LOCKED (a time-out is outstanding); [1] SCLK_READY (the sclk side is out of reset and
       cleared); [2] REFCLK_READY. After an ``sclk_rst_n`` pulse of at least three ``sclk`` plus
       three ``hclk`` cycles, SCLK_READY reads 0 until four ``sclk`` plus four ``hclk`` cycles after
       the pin rises and reads 1 from six ``sclk`` plus six ``hclk`` cycles after it (with ``sclk``
       at 941.18 ps, from the sixth or seventh ``hclk`` edge after the rise). After a shorter pulse
       it reads 1 at the latest nine ``sclk`` plus nine ``hclk`` cycles after the pin fell. The
       hclk half learns of the reset from the sclk half, so with ``sclk`` running SCLK_READY falls
       at the latest three ``sclk`` plus three ``hclk`` cycles after the pin falls, and may read 1
       until then, also after a pulse of the least width has ended. With ``sclk`` stopped the
       reset does not act, SCLK_READY stays 1 and a bridged access ends in the time-out. The
       reset acts once ``sclk`` runs with the pin still low.

CTRL reaches the ``sclk`` domain through two-flop synchronizers, so a change takes effect within
four ``sclk`` cycles after the write completes. ADAPT_EN and CAPTURE_EN are taken at each sector
start and hold for that sector. Each bit has its own synchronizer, so a write that changes
ADAPT_EN and CAPTURE_EN within four ``sclk`` cycles of a sector start may reach that start with
one bit old and the other new.

sclk registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x100
     - SECTOR_STATUS
     - RO
     - 0 (ARMED sets at the first edge that samples the read gate 0)
     - [8:0] set index of the last sector; [16] ACTIVE (not idle); [17] ARMED
   * - 0x104
     - SECTOR_COUNT
     - RO
     - 0
     - [15:0] sectors started, [31:16] sets written back; both wrap
   * - 0x108
     - CAPTURE_STATUS
     - RO
     - 0x0000_0000
     - [0] FULL0, [1] FULL1 (bank owned by firmware); [2] NEXT (bank the next capture uses);
       [3] BUSY (a capture is filling a bank); [15:8] OVERRUNS, saturating at 255
   * - 0x10C
     - CAPTURE_RELEASE
     - WO
     - 
     - writing [0] or [1] = 1 releases bank 0 or 1 to the hardware (clears FULLb)
   * - 0x110
     - CAPTURE_WORDS
     - RO
     - 0
     - [8:0] words in bank 0, [24:16] words in bank 1 (0 to 256); a bank's count restarts at
       0 at the start of each sector that captures into it, even one with no valid group, and
       grows with each word
   * - 0x114
     - LOOP_STATUS
     - RO
     - 0x0000_8000
     - [7:0] ``afe_pi_code``, [15:8] ``afe_vga_code``, [23:16] baseline offset (6.2)

Coefficient store
~~~~~~~~~~~~~~~~~

A set is three 64-bit words; its layout is in the specification, section "Coefficient set".
Reads return one half of the stored word at once. Writes are staged: the first five halves of a
set (word 0 low and high, word 1 low and high, word 2 low) go to a staging register in the sclk
domain, and the write of word 2 high commits all three words of set s (the set of that last
write's address) to the SRAMs in one cycle. The staged halves may come in any order and may
carry any set index. A commit for which one of the five staged halves has not been written since
the last commit, or since an ``sclk`` reset cleared the staging register, gets ERROR and writes
nothing. An ``hclk`` reset leaves the staged halves in place. Every commit, accepted or refused, empties the staging register. Reads do not see staged
halves.

Capture memory
~~~~~~~~~~~~~~

Each word is one valid group: bits 31:0 the four equalized samples (as on ``det_sample``), bits
32+6p+5:32+6p the error of phase p saturated to 6 bits, bits 63:56 the phase-detector sum
saturated to 8 bits. Firmware may read a bank only while it is FULL; a read of a bank that is
not FULL gets ERROR.

A sector with CAPTURE_EN set fills bank NEXT if that bank is not FULL: word 0 is the sector's
first valid group, and the capture stops after 256 words or at the end of the sector, whichever
comes first. If the bank then holds at least one word, it becomes FULL, CAPTURE_WORDS gives its
count, CAPTURE_DONE is raised and NEXT toggles. A sector that had no valid group leaves the bank
free, NEXT unchanged and raises nothing. If bank NEXT is still FULL at the sector start,
OVERRUNS counts up, CAPTURE_OVERRUN is raised, the sector captures nothing and NEXT stays. A
sector with CAPTURE_EN 0 captures nothing and counts no overrun.

Interrupts
~~~~~~~~~~

``irq`` is a registered OR of IRQ_STATUS and IRQ_ENABLE. Events from ``sclk`` cross as toggles,
so each event sets its bit once. A write of 1 clears a bit; an event in the same cycle as its
clear leaves the bit set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - firmware access and sector load or write-back on the coefficient store
     - the sector controller goes first; the firmware access waits and then completes with its
       normal response
   * - accepted firmware commit of set s while a sector on set s runs (from its load to its
       write-back)
     - the commit is written, and that sector's write-back is cancelled, so the firmware's set
       stands; the running sector keeps the values it loaded. A refused commit writes nothing
       and cancels nothing
   * - firmware commit of set s in the cycle of the write-back of s
     - the write-back goes first and the firmware commit is written after it, so the firmware's
       set stands
   * - firmware read of a set that a sector is writing back
     - returns the word before or after the write-back, depending on which the controller serves
       first; both orders are correct
   * - capture bank ownership
     - a FULL bank belongs to firmware until it writes CAPTURE_RELEASE; the hardware never writes
       it, and firmware reads of a bank that is not FULL get ERROR
   * - read gate and servo gate high together
     - no group is valid; see "Sample stream", items 3 and 4
   * - read gate falls during a set load
     - the load always completes; the sector then follows the read gate from edge k+4 on, so a
       read gate still 0 at k+4 ends it with no valid group and no write-back (idle from k+19),
       while a dip that has ended by k+4 leaves the sector running
   * - read gate rises during write-back or drain
     - the sector starts once the controller is idle (item 5 above)
   * - servo gate rises or falls during a load or write-back
     - no effect on the load or write-back; it decides only which groups are valid
   * - CAPTURE_RELEASE of a bank that is filling or free
     - no effect
   * - two hclk-side events on one IRQ_STATUS bit before firmware clears it
     - the bit stays set; events are not counted

Resets
------

Each reset returns its own domain to the reset state and leaves the other domains running.
Every port that a domain serves refuses transfers while that domain is in reset, and each half
of a crossing stays cleared until the other half has seen it clear. Each half also keeps its
clear request raised while it sees the other domain's reset pin low, so that a short reset of
one domain at power-up cannot end the clearing before the other domain has left its unknown
state.

.. list-table::
   :header-rows: 1

   * - reset
     - during the reset
     - after it ends
   * - ``sclk_rst_n`` (least width 4 ``sclk`` cycles)
     - ``det_valid`` 0, ``det_sample`` 0, ``afe_pi_code`` 0x00, ``afe_vga_code`` 0x80; every
       regional clock runs; bridged AHB accesses get ERROR once SCLK_READY has fallen (see
       BRIDGE_STATUS); hclk registers answer normally
     - no sector starts until the read gate has been sampled 0 and then 1; bridged accesses get
       ERROR until the crossing has been cleared on both sides (BRIDGE_STATUS.SCLK_READY); the
       coefficient and capture SRAMs keep their contents, but the capture banks are all free,
       NEXT is 0, and the staging register is empty
   * - ``hclk_rst_n`` (least width 2 ``hclk`` cycles)
     - every AHB access gets ERROR; ``irq`` 0; from the second cycle of the synchronized reset
       ``ahb_hresp`` is held at 1 and ``ahb_hreadyout`` is 1 except in the first cycle of an
       ERROR response, so a master must not read ``ahb_hresp`` outside a data phase
     - an access whose address phase is sampled at one of the first three ``hclk`` edges after
       the pin rises gets ERROR; from the fourth edge the hclk registers are served, and bridged
       accesses once SCLK_READY is 1; the sclk side drops any request that was in flight, so
       nothing is written twice
   * - ``refclk_rst_n`` (least width 4 ``refclk`` cycles)
     - REFCLK_READY falls at the latest three ``refclk`` plus three ``hclk`` cycles after the pin
       falls, and every ZONE_CTRL write gets ERROR from then on (the write data is not known in
       the address phase); a start accepted before then is abandoned (BUSY 0, DONE 0, no
       ZONE_DONE)
     - ZONE_CTRL writes get ERROR until REFCLK_READY is 1, which also waits for the sclk side
       to have seen the window closed

An abandoned zone measurement raises no ZONE_DONE. An sclk reset also abandons a running zone
measurement, and a start written while SCLK_READY is
0 waits until it rises. An event that reaches the hclk side within the few cycles of a clear
handshake, or during an hclk reset, is dropped.

A bridged access that a reset of either side interrupts gets ERROR, although its write may
already have taken effect. No request is ever executed twice. Firmware that repeats such a write
therefore writes the same value again, which is harmless for every bridged register and for a
set commit, whose staged halves must be written again anyway.

The bridge keeps one request outstanding. After an access has timed out, every further bridged
access gets ERROR until the sclk side has answered the timed-out request, which then completes
nothing further on the hclk side; LOCKED shows this state.

Zone counter
------------

A write of ZONE_CTRL[0] = 1 starts a window of ZONE_WINDOW ``refclk`` cycles. The ``sclk``
domain counts its cycles while the window, synchronized into ``sclk``, is open, and the count
then reaches ZONE_COUNT as qualified data, with DONE set and ZONE_DONE raised. With ``sclk`` at
941.18 ps and ``refclk`` at 20 ns, a window of W cycles counts 21.25 W cycles within two cycles.
A start while BUSY is ignored. An ``hclk_rst_n`` abandons a running measurement, and its result
is dropped and raises no ZONE_DONE.
