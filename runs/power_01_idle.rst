Idle power of release 1.1's base
================================

The idle power is the block's draw with both clocks running and no PDU or
register access after setup. It has no target in the specification; it is
measured so that clock gates added later can be compared with this layout.

``make idle-power`` ran on a build of release 1.1: the base's final layout and
netlist and the typical SPEF of its sign-off, both only read, with ``BUILD`` and
``SIGNOFF_OUT`` pointing at them. The bench (``tests/idle``) resets
the final netlist, writes the context word of context 37, installs a key into slot
5, waits for STATUS bit 1 to clear, writes the counter, reads all three back, and
then holds every input for 4,000 ``clk`` cycles (32 us). The VCD covers that
window only. The power report read it with the typical Liberty of the platform
and of the SRAMs, the functional constraints and the SPEF.

.. code-block:: text

   idle: wrote KEY_CMD = 0x00000001, OKAY
   idle: STATUS = 0x00000001, install finished after 1 reads
   idle: read SLOT_LO = 0x00000020, OKAY
   idle: setup done, dumping 4000 clk cycles from 6032000 to build/secoc_cmac/idle/idle.vcd
   idle: PASS, setup answered OKAY and 4000 idle cycles dumped
   Activity: 219924 of 219924 pins annotated from the VCD (100.0%), 8141 on running clock trees

Results
-------

.. list-table::
   :header-rows: 1

   * - Group
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Sequential
     - 15.348
     - 0
     - 0.005
     - 15.354
   * - Combinational
     - 0
     - 0
     - 0.007
     - 0.007
   * - Clock
     - 5.074
     - 7.379
     - 0.001
     - 12.454
   * - Macro
     - 0.597
     - 0
     - 0.002
     - 0.599
   * - Total
     - 21.019
     - 7.379
     - 0.014
     - 28.413

The idle block draws 28.41 mW, 43% of the 66.26 mW that the sign-off gives for
its workload run. The sign-off computes that figure from its own activity, and
how it does so was not examined here.

In the window only clock nets toggle: 1,063 nets of the two clocks' trees and the
SRAM clock taps. No data net moves. The two engine clock gates are closed, so the
365 nets behind them and 2,078 flops are still. The remaining 5,531 flops on
``clk`` and 473 on ``aclk`` take the clock every cycle, and their clock-pin power
is the whole sequential figure. The clock trees' own buffers and wires make up
the clock figure, so the flops and trees together are 97.9% of the idle power.
The SRAMs, whose enables are low, draw 0.60 mW.

Notes
-----

- 5,209 flops of the data path hold an unknown value through the window, because
  no PDU wrote them after reset. A second simulation with every register
  starting at 0 gave the same 28.413 mW, and leakage moved from 0.014 to
  0.015 mW.
- A 200-cycle window gave the same figures, because no net but the clocks
  changes.
- The same inputs in OpenROAD, read from the DEF, gave 43.80 mW, with twice the
  sequential power. The make target runs in the router, whose figure matches the
  Liberty's clock-pin energy (Tools, Notes on the tools).
- ``make idle-power-selftest`` failed both planted inputs: the bench with a
  KEY_CMD write of WSTRB 0111 (SLVERR, then SLOT_LO reads 0), and the script with
  the VCD read under scope ``idle_tb``, one level above the DUT (0.0% annotated).
  A VCD of the DUT's nets alone, without the cells' pins, also failed the script
  (0 pins annotated). A scope that the VCD does not have stops the VCD reader
  before the share is taken.
- The target took about 22 s with ``THREADS=4``: about 13 s for the simulation
  (a 59 MB VCD) and 10 s for the power report, in 1.4 GB at most.
