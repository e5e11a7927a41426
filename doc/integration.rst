Integration notes
=================

The SoC carries two copies of ``rdc``, one per actuator. Each copy is a hard macro with its own
sclk from its actuator's front end, and the two share hclk, refclk and tclk.

Clocks
------

The block's port budgets count from the mean arrival of sclk at its registers, not from the
pin. The SoC must balance sclk at the front end and the detector against the block's published
insertion delay, which the trunk report gives from the routed database (the target is at most
350 ps at SS with OCV). hclk, refclk and sclk are asynchronous to each other, and every path
between them inside the block is a synchronized crossing with a bounded delay, so the SoC needs
no exception of its own for them. sclk may run slower than 941.18 ps inward; every figure here
holds at the top rate and at any slower one.

Resets
------

The three resets are asynchronous at the pins and synchronized inside, each in its own domain.
``sclk_rst_n`` must stay low for at least 4 sclk cycles at the slowest sclk in use. The others
have no least width beyond one cycle of their clock. A reset of one domain alone is legal at any
time, and the block refuses what that domain serves until the reset and the crossing's clear
handshake have finished (``BRIDGE_STATUS``).

Firmware
--------

A set is written as six 32-bit writes, and the last one, word 2 high, commits it. Firmware
should check the response of that write: ERROR means that nothing was written, for example
because an sclk reset emptied the staging register, and the set must be written again in full.
Sets for every head and zone in use must be written before the first sector that uses them,
since the SRAMs come up with unknown contents.

A capture bank belongs to firmware once it is FULL (``CAPTURE_STATUS``). Firmware reads the
words it needs and writes ``CAPTURE_RELEASE`` to hand the bank back; a bank that is not released
by the time its turn comes makes that sector's capture an overrun.

The zone counter measures the sclk rate against refclk while the read gate is low: write
``ZONE_WINDOW``, write ``ZONE_CTRL`` = 1, and wait for ``ZONE_DONE``. With a window of W refclk
cycles the count is W times the ratio of the two periods, within two counts.

Test
----

``scan_mode`` selects tclk on all three clock muxes, and ``scan_en`` shifts the eight chains
(``scan_in[7:0]`` to ``scan_out[7:0]``) and opens every regional clock gate. Both must be 0 in
functional use. The chains are stitched by the layout flow, so ``scan_out`` is 0 in the RTL.

Power
-----

M8 and M9 carry the supply straps, with block pins on M9. Static IR drop inside the block is
held to 2.5% of each rail with every active SRAM taken as 3 mW; the SoC's own grid drop adds to
this, so the SoC budget must leave room for it. With every M9 pin shape fed, the block's own
drop was 2.46% in sign-off run F02 (see runs/), so it leaves almost nothing of that share.
