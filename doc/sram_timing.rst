=====================
SRAM interface timing
=====================

Clocking
========

Two 36-bit pipelined ZBT parts run side by side at 120 MHz as one 72-bit word.
``sram_clk`` (period T = 8.333 ns) clocks the SRAM controller and the I/O-cell
registers of the address, control and byte-write pins. Each part receives
``sram_clk`` inverted through its own ODDRX1F (D0 = 0, D1 = 1), so the part's
rising edge follows the falling edge of ``sram_clk``, and the address and
control outputs are centered on it with half a period of setup and half a
period of hold.

The data pins are bidirectional, and an ECP5 I/O cell has one clock for its
input, output and tristate registers. nextpnr-ecp5 stops with "conflicting
clocks" when they differ. The input, output and output-enable registers of
every data pin therefore all run in ``sram_cap_clk``, the same 120 MHz shifted
by a phase φ. The read capture below sets φ to 285 degrees (6.597 ns), and
the write data leaves the FPGA at that phase too.

The table follows one access. Edge n of ``sram_clk`` is the one at which the
I/O register drives the address, and S(n) is the rising edge of the part's
clock that follows the falling edge of cycle n.

.. list-table:: One access, by clock edge
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Edge
   * - Sequencer's issue register takes the address and control
     - ``sram_clk`` n - 2
   * - Pin stage in the fabric takes them
     - ``sram_clk`` n - 1
   * - I/O register drives them
     - ``sram_clk`` n
   * - Part loads the address
     - S(n)
   * - Write: controller data and output-enable registers take the word
       (nine output-enable registers, one for each group of eight pins)
     - ``sram_clk`` n + 1
   * - Write: I/O registers drive the word
     - ``sram_cap_clk`` in cycle n + 1
   * - Write: part samples the word
     - S(n + 2)
   * - Read: part drives the word
     - after S(n + 1)
   * - Read: I/O register captures the word
     - ``sram_cap_clk`` in cycle n + 2
   * - Read: controller takes it on the falling edge
     - ``sram_clk`` falling, cycle n + 3
   * - Read: controller takes it on the rising edge
     - ``sram_clk`` n + 4

The controller's READ_LATENCY parameter (6) counts the ``sram_clk`` edges from
the sequencer's issue register to its rising-edge read register. The pin stage
adds one cycle to every access, because the sequencer is placed by the data
pins on the top banks and the upper address bits are on bank 4 at the bottom.
A write also counts as done one cycle later (seven cycles after its last
address). It holds for any φ
between 180 and 360 degrees whose capture edge falls in cycle n + 2, which is
the case for the range found below.

Assumed figures
===============

No part number is fixed yet, so every figure in this table is assumed. The
part figures are those of a common 200 MHz grade of pipelined ZBT part with
3.3 V I/O. Replace them with the figures of the chosen part and of the routed
board, and repeat the arithmetic.

.. list-table:: Assumed figures (ns)
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Min
     - Max
   * - FPGA output register or ODDRX1F, clock to pin, also for the output
       enable (assumed)
     - 2.0
     - 4.0
   * - Skew between any two SRAM outputs of the FPGA in banks 0, 1 and 4
       (assumed)
     -
     - 0.6
   * - Skew between ``sram_clk`` and ``sram_cap_clk`` at the I/O cells
       (assumed)
     -
     - 0.2
   * - Clock uncertainty of one transfer, PLL jitter and duty cycle (assumed)
     -
     - 0.2
   * - FPGA input register setup and hold (assumed)
     - 0.5
     - 0.5
   * - Board flight time, every SRAM net (assumed)
     - 0.5
     - 1.0
   * - Flight time mismatch between the nets of one part (assumed)
     -
     - 0.1
   * - Part clock to output valid, tKQ (assumed)
     -
     - 3.0
   * - Part output hold, tKQX (assumed)
     - 1.3
     -
   * - Part clock to output driven, tKQLZ (assumed)
     - 1.3
     -
   * - Part clock to output off, tKQHZ (assumed)
     -
     - 3.0
   * - Part setup of address, control and data, tS (assumed)
     - 1.4
     -
   * - Part hold of address, control and data, tH (assumed)
     - 0.4
     -

Address, control and write data
===============================

The address and control outputs and the forwarded clock leave the same kind of
I/O cell on the same clock edge, so only their skew (0.6 ns), the flight time
mismatch (0.1 ns) and the clock uncertainty (0.2 ns) reduce the half period
on either side of S(n).

The write data leaves on ``sram_cap_clk``. It changes 3T/2 - φ = 5.903 ns
before the edge S(n + 2) that samples it and φ - T/2 = 2.431 ns after it,
less the same losses and the skew between the two clocks.

.. list-table:: Setup and hold at the parts (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Signals
     - Time available
     - Losses
     - Required
     - Slack
   * - Address and control, setup
     - 4.167
     - 0.9
     - 1.4
     - 1.87
   * - Address and control, hold
     - 4.167
     - 0.9
     - 0.4
     - 2.87
   * - Write data, setup
     - 5.903
     - 1.1
     - 1.4
     - 3.40
   * - Write data, hold
     - 2.431
     - 1.1
     - 0.4
     - 0.93

Read data and the phase of sram_cap_clk
=======================================

A read loaded at S(n) is driven after S(n + 1). Measured from edge n + 2 of
``sram_clk``, the word is valid at the FPGA pins from T/2 plus the largest
clock-to-pin, clock flight, tKQ and data flight, less T, that is from
4.833 ns, until T/2 plus the smallest clock-to-pin, clock flight, tKQX and
data flight, that is until 8.467 ns. The capture edge needs the input
register's setup of 0.5 ns after the start, its hold of 0.5 ns before the
end, and 0.4 ns of clock skew and uncertainty on each side.

.. list-table:: Capture phase
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - ns
     - Degrees
   * - Word valid at the pins, from
     - 4.833
     -
   * - Word valid at the pins, until
     - 8.467
     -
   * - Earliest capture edge
     - 5.733
     - 247.7
   * - Latest capture edge
     - 7.567
     - 326.9
   * - Center of the range
     - 6.650
     - 287.3
   * - Chosen φ, a multiple of the PLL's 7.5 degree step
     - 6.597
     - 285.0
   * - Setup slack at φ
     - 0.86
     -
   * - Hold slack at φ
     - 0.97
     -

In the core PLL (VCO 720 MHz, one VCO cycle is 60 degrees of 120 MHz) 285
degrees is 4.75 VCO cycles after CLKOS. CLKOS runs at CLKOS_CPHASE = 4 and
CLKOS_FPHASE = 0, so CLKOS2 is set to CLKOS2_CPHASE = 8 and CLKOS2_FPHASE = 6.
A phase of 90 degrees (2.083 ns) would fall between two words.

Paths between sram_clk and sram_cap_clk
=======================================

Two kinds of path cross between the clocks inside the FPGA. The tools are not
given the 285 degree phase and time each path as if both clocks rose together,
so each path also has a bound on its routed delay, its allowance less 0.4 ns
of clock skew and uncertainty.

.. list-table:: Related paths (ns)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Path
     - Allowance
     - Bound
     - As timed by nextpnr-ecp5
   * - Capture register (``sram_cap_clk``) to the controller's falling-edge
       register (``sram_clk``)
     - 5.903
     - 5.5
     - half a period, 4.167 at 120 MHz, so the check is safe
   * - Controller data and output-enable registers (``sram_clk``) to the data
       I/O registers (``sram_cap_clk``)
     - 6.597
     - 6.2
     - a whole period, 8.333 at 120 MHz, so the bound must be checked on the
       routed design

The controller takes the captured word on the falling edge of ``sram_clk``
first, so that no path between the clocks has less than half a period for any
φ between 180 and 360 degrees.

Bus turnaround
==============

Measured at the part from the edge S that samples a write word, the FPGA drives
that word from S - 5.903 ns to S + 2.431 ns, and the two ends of that window
move by up to 0.9 ns (output skew, flight mismatch and clock skew). A part
drives a read word from tKQLZ after the edge that starts it until tKQHZ after
the next edge.

.. list-table:: Overlap of the two drivers when directions change (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change
     - Back to back, worst case
     - Back to back, typical board
     - One idle cycle, margin
   * - Write then read: FPGA off at 3.33, part on at 1.3
     - 2.03
     - 1.13
     - 6.30
   * - Read then write: part off at 3.0, FPGA on at 1.53
     - 1.47
     - 0.57
     - 6.86

The FPGA drives each word for a whole period through a single-rate tristate
register, while the part leaves the bus free for only T - tKQHZ + tKQLZ =
6.6 ns. No φ removes both overlaps, and none removes either within the capture
range. A clean change from write to read needs φ at most 197 degrees, and a
clean change from read to write needs at least 349 degrees. The controller
therefore places one deselect cycle wherever the direction changes, set by its
WRITE_TO_READ_IDLE and READ_TO_WRITE_IDLE parameters. Writes after writes and
reads after reads follow each other with no idle cycle. Set a parameter to 0
only when the budget of the chosen part and board shows no overlap.

Load
====

A burst is 10 words, the two header words and the eight data words of a
retained WRITE message, at the word address {port, entry index, word}. Each
word carries 8 bytes, so 120 MHz gives 960 MB/s at most. The requirements ask
for 480 MB/s of payload writes and resend reads, with 672 MB/s available at
70 % efficiency. The writes of both ports come to 6 M lines a second at the
most (the fabric links' 3 M long frames a second each), and resend reads take
a share of that figure. 6 M bursts a second are 60 M words, which is 480 MB/s
on the bus, of which 384 MB/s is payload.

Ten-word bursts lose one cycle only when the direction changes. Even if every
burst changed direction, 10 of 11 cycles would carry a word, which is 873 MB/s
on the bus. The 60 M words a second then take 55 % of the cycles.

The core side accepts one write word a ``core_clk`` cycle (720 MB/s at 90 MHz)
and returns 10 read words in 11 cycles (655 MB/s), both above the load.

What was checked
================

The controller's testbench drives a board model with these figures: I/O-cell
registers as described above, the forwarded clocks, flight times and two part
models that check tS and tH at their pins, drive read words between tKQLZ,
tKQX, tKQ and tKQHZ with random values outside the valid window, and fail on
any time that both drivers are on. It runs at three board corners, FPGA
clock-to-pin and flight of 2.0 and 0.5 ns, 3.0 and 0.75 ns, and 4.0 and
1.0 ns, with the idle cycles, and with no idle cycles on the typical board.
With the idle cycles no setup, hold or contention error appears. With no idle
cycles the parts measure an overlap of 1.13 ns, the typical figure above, and
that run alone allows it. With ``sram_cap_clk`` moved a quarter period late
(8.680 ns) every read word is captured one word late, and moved a quarter period
early (4.514 ns) the parts report write data hold violations
(``make sram-dev-phase``).

The top-level testbench places the same part model on the pins of
``bridge_top``, with the typical clock-to-pin and flight times. Until payload
retention sends commands the bus stays idle there.

At 6 M lines a second, with 20 % or 50 % of them resend reads, the controller
kept 50 % of the cycles busy and never had more than eight commands waiting.
With its command queue kept full it kept 91.6 % of the cycles busy with 20 %
reads, and 90.9 % with reads and writes alternating, against the 70 % assumed
(``make sram-load``, figures in the SRAM run record).

The related paths were routed out of context, with registers in place of the
I/O cells, and came to well under their bounds (see the SRAM run record).
Signal integrity, the routed design of the whole bridge and the phase of the
placed PLL were not checked.
