Track merger interface
======================

Top-level ports
---------------

The top level has 51 ports on 87 balls of the CABGA381 package. An LVDS pair
is one port in the RTL, placed on the true ball of the pair, and the I/O cell
takes the complementary ball with it. Balls and banks are those of the Trellis
database for the LFE5U-85F. The pin list in ``constraints/track_merger.lpf``
is the board's and is never changed.

Every bank in use runs at 2.5 V. The configuration flash uses the dedicated
pins of bank 8, which are not top-level ports.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Contents
   * - 0
     - top
     - 2.5 V
     - ``osc_clk``, RGMII receive
   * - 1
     - top
     - 2.5 V
     - RGMII transmit, MDC and MDIO
   * - 2
     - right
     - 2.5 V
     - ``ref_clk``, lanes 15 to 23, output lanes and forwarded clock
   * - 3
     - right
     - 2.5 V
     - lanes 24 to 29
   * - 6
     - left
     - 2.5 V
     - lanes 8 to 14
   * - 7
     - left
     - 2.5 V
     - lanes 0 to 7

Lane n carries layer n mod 6 of stack n / 6, rounded down. The left side uses
15 of its 32 pairs. The right side uses 21 of its 33, and 12 of them are A/B
pairs, which leaves 5 spare pairs that can drive true LVDS. The LVDS inputs
use the on-chip 100 ohm termination (``DIFFRESISTOR=100``). The reference is
on the URC PLL input (C18/D17) and the oscillator on the ULC PLL input (A6).
The reference ball is not a PCLK pin, so the left side receives its reference
from the URC PLL over the primary clock network. The RGMII receive clock is on
PCLKT0_0 (B11).

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Complement
     - Bank
     - I/O standard
     - Direction
     - Function
   * - ``ref_clk``
     - C18
     - D17
     - 2
     - LVDS
     - input
     - 40 MHz machine reference, URC PLL input
   * - ``osc_clk``
     - A6
     -
     - 0
     - LVCMOS25
     - input
     - 25 MHz local oscillator, ULC PLL input
   * - ``lane_in[0]``
     - C4
     - B4
     - 7
     - LVDS
     - input
     - input lane 0, stack 0 layer 0
   * - ``lane_in[1]``
     - A3
     - B3
     - 7
     - LVDS
     - input
     - input lane 1, stack 0 layer 1
   * - ``lane_in[2]``
     - E4
     - D5
     - 7
     - LVDS
     - input
     - input lane 2, stack 0 layer 2
   * - ``lane_in[3]``
     - C3
     - D3
     - 7
     - LVDS
     - input
     - input lane 3, stack 0 layer 3
   * - ``lane_in[4]``
     - F4
     - E3
     - 7
     - LVDS
     - input
     - input lane 4, stack 0 layer 4
   * - ``lane_in[5]``
     - E5
     - F5
     - 7
     - LVDS
     - input
     - input lane 5, stack 0 layer 5
   * - ``lane_in[6]``
     - C1
     - D1
     - 7
     - LVDS
     - input
     - input lane 6, stack 1 layer 0
   * - ``lane_in[7]``
     - D2
     - E1
     - 7
     - LVDS
     - input
     - input lane 7, stack 1 layer 1
   * - ``lane_in[8]``
     - J4
     - J5
     - 6
     - LVDS
     - input
     - input lane 8, stack 1 layer 2
   * - ``lane_in[9]``
     - J3
     - K3
     - 6
     - LVDS
     - input
     - input lane 9, stack 1 layer 3
   * - ``lane_in[10]``
     - K2
     - J1
     - 6
     - LVDS
     - input
     - input lane 10, stack 1 layer 4
   * - ``lane_in[11]``
     - H1
     - K1
     - 6
     - LVDS
     - input
     - input lane 11, stack 1 layer 5
   * - ``lane_in[12]``
     - M4
     - N5
     - 6
     - LVDS
     - input
     - input lane 12, stack 2 layer 0
   * - ``lane_in[13]``
     - N4
     - P5
     - 6
     - LVDS
     - input
     - input lane 13, stack 2 layer 1
   * - ``lane_in[14]``
     - N3
     - M3
     - 6
     - LVDS
     - input
     - input lane 14, stack 2 layer 2
   * - ``lane_in[15]``
     - E16
     - F16
     - 2
     - LVDS
     - input
     - input lane 15, stack 2 layer 3
   * - ``lane_in[16]``
     - D18
     - E17
     - 2
     - LVDS
     - input
     - input lane 16, stack 2 layer 4
   * - ``lane_in[17]``
     - E18
     - F18
     - 2
     - LVDS
     - input
     - input lane 17, stack 2 layer 5
   * - ``lane_in[18]``
     - F17
     - G18
     - 2
     - LVDS
     - input
     - input lane 18, stack 3 layer 0
   * - ``lane_in[19]``
     - G16
     - H16
     - 2
     - LVDS
     - input
     - input lane 19, stack 3 layer 1
   * - ``lane_in[20]``
     - H18
     - H17
     - 2
     - LVDS
     - input
     - input lane 20, stack 3 layer 2
   * - ``lane_in[21]``
     - J17
     - J16
     - 2
     - LVDS
     - input
     - input lane 21, stack 3 layer 3
   * - ``lane_in[22]``
     - F20
     - G20
     - 2
     - LVDS
     - input
     - input lane 22, stack 3 layer 4
   * - ``lane_in[23]``
     - J18
     - K18
     - 2
     - LVDS
     - input
     - input lane 23, stack 3 layer 5
   * - ``lane_in[24]``
     - L20
     - M20
     - 3
     - LVDS
     - input
     - input lane 24, stack 4 layer 0
   * - ``lane_in[25]``
     - L19
     - M19
     - 3
     - LVDS
     - input
     - input lane 25, stack 4 layer 1
   * - ``lane_in[26]``
     - L16
     - L17
     - 3
     - LVDS
     - input
     - input lane 26, stack 4 layer 2
   * - ``lane_in[27]``
     - L18
     - M18
     - 3
     - LVDS
     - input
     - input lane 27, stack 4 layer 3
   * - ``lane_in[28]``
     - N16
     - M17
     - 3
     - LVDS
     - input
     - input lane 28, stack 4 layer 4
   * - ``lane_in[29]``
     - N18
     - P17
     - 3
     - LVDS
     - input
     - input lane 29, stack 4 layer 5
   * - ``out_data[0]``
     - C20
     - D19
     - 2
     - LVDS
     - output
     - output lane 0, ranks 0 to 3
   * - ``out_data[1]``
     - E20
     - F19
     - 2
     - LVDS
     - output
     - output lane 1, ranks 4 to 7
   * - ``out_data[2]``
     - G19
     - H20
     - 2
     - LVDS
     - output
     - output lane 2, ranks 8 to 11
   * - ``out_data[3]``
     - J19
     - K19
     - 2
     - LVDS
     - output
     - output lane 3, ranks 12 to 15
   * - ``out_clk``
     - K16
     - K17
     - 2
     - LVDS
     - output
     - forwarded clock of the output lanes
   * - ``rgmii_rxc``
     - B11
     -
     - 0
     - LVCMOS25
     - input
     - RGMII receive clock from the PHY, 125 MHz
   * - ``rgmii_rx_ctl``
     - C8
     -
     - 0
     - LVCMOS25
     - input
     - RGMII receive control
   * - ``rgmii_rxd[0]``
     - B8
     -
     - 0
     - LVCMOS25
     - input
     - RGMII receive data bit 0
   * - ``rgmii_rxd[1]``
     - A7
     -
     - 0
     - LVCMOS25
     - input
     - RGMII receive data bit 1
   * - ``rgmii_rxd[2]``
     - A8
     -
     - 0
     - LVCMOS25
     - input
     - RGMII receive data bit 2
   * - ``rgmii_rxd[3]``
     - D9
     -
     - 0
     - LVCMOS25
     - input
     - RGMII receive data bit 3
   * - ``rgmii_txc``
     - A12
     -
     - 1
     - LVCMOS25
     - output
     - RGMII transmit clock to the PHY
   * - ``rgmii_tx_ctl``
     - A13
     -
     - 1
     - LVCMOS25
     - output
     - RGMII transmit control
   * - ``rgmii_txd[0]``
     - B13
     -
     - 1
     - LVCMOS25
     - output
     - RGMII transmit data bit 0
   * - ``rgmii_txd[1]``
     - C13
     -
     - 1
     - LVCMOS25
     - output
     - RGMII transmit data bit 1
   * - ``rgmii_txd[2]``
     - D13
     -
     - 1
     - LVCMOS25
     - output
     - RGMII transmit data bit 2
   * - ``rgmii_txd[3]``
     - E13
     -
     - 1
     - LVCMOS25
     - output
     - RGMII transmit data bit 3
   * - ``mdc``
     - A14
     -
     - 1
     - LVCMOS25
     - output
     - PHY management clock
   * - ``mdio``
     - C14
     -
     - 1
     - LVCMOS25
     - inout
     - PHY management data

``scripts/check_pins.py`` compares the pin list with this table, the Trellis
database and the port list of ``tm_top``. It fails unless all of these hold:

- Every top-level port has exactly one ``LOCATE`` and one ``IO_TYPE``, and
  both agree with the table, as do the bank, the complement and the
  direction.
- Every ball exists in the package, in the bank given above.
- Every LVDS output is on the A ball of an A/B pair in bank 2, 3, 6 or 7.
- Every single-ended port and every LVDS output uses a 2.5 V standard.
- ``ref_clk``, ``osc_clk`` and ``rgmii_rxc`` have one ``FREQUENCY``
  constraint each, of 40, 25 and 125 MHz.
- Lanes 0 to 14 are in banks 6 and 7. Lanes 15 to 29, the outputs and the
  reference are in banks 2 and 3, and Ethernet and the oscillator in banks 0
  and 1. The oscillator is on A6 and the reference on C18.
- No ball is used twice, counting the complementary balls.

``tests/test_pins.py`` runs the check on the committed files and on bad
inputs, and places and packs the pin list with a probe top level that has
the ports of this table. nextpnr accepts an LVDS output on a C/D pair and
only ecppack rejects it, so the check reports it first.

Register map
------------

The register bus carries 32-bit data at word addresses. Address bits 23:20
select the clock domain that holds a register, and bits 31:24 must be zero.
Registers of the system domain, the spy read side included, answer within a
few system cycles at any time. Registers of the core and lane domains are
reached over a bridge into their own domain.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Domain
     - Module
   * - 0x000000 to 0x00000C
     - system
     - ``tm_sys``
   * - 0x100000 to 0x12097F
     - core
     - ``tm_core_regs``
   * - 0x200000 to 0x20001D
     - left lane
     - ``tm_regs_left``
   * - 0x300000 to 0x300027
     - right lane
     - ``tm_regs_right``
   * - 0x400000 to 0x4187BF
     - system (spy read side)
     - ``tm_sys`` and ``tm_spy``

In the tables below R is read only, RW read and write, and W write only.
Bits not listed read as zero and ignore writes. A write to an R register and
a read of a W register change nothing and return the status ACCESS. An
address that is not listed returns BAD_ADDRESS. The status codes are listed
under "UDP request and reply".

The reset column gives the value after configuration. Configuration
registers (RW) keep their value through a reset of their own domain, so a
relock does not undo what the host has written. Counters and status restart
at the reset value. Counters are free running, wrap at their width and are
never cleared by a write, so every write can be repeated safely. A reset
value marked ``defaults.vh`` is the value that ``rtl/tables/defaults.vh``
gives for it.

System registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000000
     - ``ID``
     - R
     - 0x544D0001
     - 31:16 0x544D, 15:0 register map version
   * - 0x000001
     - ``SCRATCH``
     - RW
     - 0
     - 31:0 free for the host
   * - 0x000002
     - ``CLOCK_STATUS``
     - R
     -
     - 0 reference lost, 1 reference PLL locked, 2 left PLL locked,
       4 RGMII receive clock running, 8 core running, 9 left lane running,
       10 right lane running, 16 core bridge down, 17 left lane bridge down,
       18 right lane bridge down
   * - 0x000003
     - ``RELOCK_COUNT``
     - R
     - 0
     - 31:0 reference losses that have ended since the system reset. The
       monitor starts with the reference lost, so the count reads 1 once the
       reference has been found after a system reset.
   * - 0x000004
     - ``RX_FRAME_COUNT``
     - R
     - 0
     - 31:0 frames stored in the receive FIFO
   * - 0x000005
     - ``RX_DROP_COUNT``
     - R
     - 0
     - 31:0 frames dropped on receive (bad FCS, a receive error, shorter
       than 64 or longer than 1522 bytes, no room in the FIFO, or started
       while either FIFO side was in reset)
   * - 0x000006
     - ``REQUEST_COUNT``
     - R
     - 0
     - 31:0 register requests answered (ARP replies are not counted)
   * - 0x000007
     - ``BAD_REQUEST_COUNT``
     - R
     - 0
     - 31:0 datagrams to the register port dropped for a wrong magic number
       or version
   * - 0x000008
     - ``MAC_HIGH``
     - RW
     - 0x0200
     - 15:0 bits 47:32 of the board's MAC address
   * - 0x000009
     - ``MAC_LOW``
     - RW
     - 0x00544D01
     - 31:0 bits 31:0 of the board's MAC address
   * - 0x00000A
     - ``IP_ADDRESS``
     - RW
     - 0xC0A8010A
     - 31:0 the board's IPv4 address (192.168.1.10)
   * - 0x00000B
     - ``MDIO_COMMAND``
     - RW
     - 0
     - 27:26 operation (01 write, 10 read), 25:21 PHY address, 20:16
       register, 15:0 write data. Every write is stored. It starts one
       clause 22 transaction only when the operation is 01 or 10 and the
       MDIO master is idle, and a write while it is busy leaves the running
       transaction alone.
   * - 0x00000C
     - ``MDIO_STATUS``
     - R
     - 0
     - 31 busy, 15:0 data of the last read. The data bits shift in one by
       one while a read runs.

The reset values of ``MAC_HIGH``, ``MAC_LOW`` and ``IP_ADDRESS`` are
parameters of ``tm_sys``. The reference and PLL status bits are
resynchronized from the clocking unit and stay readable while the reference
is lost. ``MDC`` runs at 125 MHz / 64, about 1.95 MHz.

Core registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100000
     - ``LANE_ENABLE``
     - RW
     - 0x3FFFFFFF
     - 29:0 lane n is taken by the slot reader when bit n is set
   * - 0x100001
     - ``TABLE_HIGH``
     - RW
     - 0
     - 3:0 bits 35:32 of the next table entry written
   * - 0x100002
     - ``TABLE_LAST_ADDRESS``
     - R
     - 0
     - 31 an entry has been written since the core reset, 30 the
       ``table_written`` level (see below), 19:0 address bits 19:0 of the
       last entry written
   * - 0x100003
     - ``TABLE_LAST_HIGH``
     - R
     - 0
     - 3:0 bits 35:32 of the last entry written
   * - 0x100004
     - ``TABLE_LAST_LOW``
     - R
     - 0
     - 31:0 bits 31:0 of the last entry written
   * - 0x100008 + l
     - ``WINDOW[l]``, l = 0 to 5
     - RW
     - ``defaults.vh``
     - 9:0 WY(l), 21:16 WA(l)
   * - 0x100010 + 4b
     - ``MERGE_WEIGHT_YC[b]``, b = 0 to 3
     - RW
     - ``defaults.vh``
     - 11:0 SW(b,0) for Y0, 27:16 SW(b,1) for C
   * - 0x100011 + 4b
     - ``MERGE_WEIGHT_AZ[b]``
     - RW
     - ``defaults.vh``
     - 11:0 SW(b,2) for A, 27:16 SW(b,3) for Z
   * - 0x100012 + 4b
     - ``MERGE_THRESHOLD[b]``
     - RW
     - ``defaults.vh``
     - 23:0 THR(b)
   * - 0x100020
     - ``EVENT_COUNT``
     - R
     - 0
     - 31:0 events completed by the core
   * - 0x100021 + f
     - ``FLAG_COUNT[f]``, f = 0 to 6
     - R
     - 0
     - 31:0 events that carried flag f of the output summary (lane dropped,
       reference relock, latency step, finder overflow, table written, late
       result, more than 16 survivors)
   * - 0x100040 + n
     - ``DROP_COUNT[n]``, n = 0 to 29
     - R
     - 0
     - 31:0 events in which lane n was enabled and dropped
   * - 0x110000 + 128s + a
     - ``GEOM[s][a]``, s = 0 to 4, a = 0 to 127
     - W
     - bitstream
     - 31:0 bits 31:0 of geometry entry a (16l + r) of stack s
   * - 0x120000 + 512s + 64l + m
     - ``COEF[s][l][m]``, s = 0 to 4, l = 0 to 5, m = 0 to 63
     - W
     - bitstream
     - 31:0 bits 31:0 of momentum entry for layer l and mask m of stack s

The counters are updated one after the other in the 38 core cycles after
each event, and a counter read waits until the update of the event is done.
After a core reset the same walk clears them, and a read waits for it.

``FLAG_COUNT[5]`` always reads zero, because the late-result flag is set in
the output path on the right lane clock and never reaches the core's
counters. Late results are counted by ``LATE_COUNT`` (0x300027) instead.

``DROP_COUNT[n]`` counts the drop mask that the slot reader gave the
counted event, which the core carries with the event to its summary. The
event that a return of E leaves without a launch has no summary, so its
lane drops are not counted.

A table entry has 36 bits and is written as a pair. The host first writes
bits 35:32 to ``TABLE_HIGH`` and then writes bits 31:0 to the entry's own
address. The second write commits the whole entry to the table in one core
cycle, and ``TABLE_HIGH`` keeps its value, so a run of entries with the same
top bits needs one ``TABLE_HIGH`` write. Addresses with layer 6 or 7 in the
momentum range return BAD_ADDRESS. The tables are initialized in the
bitstream and cannot be read back over the bus, so the last committed entry
is kept in ``TABLE_LAST_*`` for the host to check.

``table_written`` is asserted for 255 core cycles from a table commit or a
write to a window, weight or threshold register, counted from the last such
write. An event carries the table-written flag when the level is set in any
cycle from its start until its finders are done. That covers every write in
the 255 cycles before the start and every write while the event is in the
projection or the finders, which are the users of the tables and windows.
The mergers read the weights and thresholds for 27 cycles after the
finders are done, so a weight or threshold write from the merge start
until the resolution is done flags the event as well.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x200000 + 2n
     - ``LANE_STATUS[n]``, n = 0 to 14
     - R
     -
     - bits 31:0 of the status output of ``tm_lane_rx`` for lane n
   * - 0x200001 + 2n
     - ``LANE_COUNTERS[n]``, n = 0 to 14
     - R
     -
     - bits 63:32 of the same status output (error counters)
   * - 0x300000 + 2(n - 15)
     - ``LANE_STATUS[n]``, n = 15 to 29
     - R
     -
     - as for the left lanes
   * - 0x300001 + 2(n - 15)
     - ``LANE_COUNTERS[n]``, n = 15 to 29
     - R
     -
     - as for the left lanes
   * - 0x300020
     - ``INPUT_END``
     - R
     -
     - 31 E latched, 7:0 E in bit periods on the right-side timeline
   * - 0x300021
     - ``STEP_COUNT``
     - R
     - 0
     - 15:0 forward steps of E since it was last latched
   * - 0x300022
     - ``RETURN_COUNT``
     - R
     - 0
     - 15:0 lanes that came back inside the skew window after a drop
   * - 0x300023
     - ``ALIGN_TIMEOUT``
     - RW
     - 2500
     - 15:0 wait for every enabled lane to align before E is latched, in
       frame periods of 400 ns
   * - 0x300024
     - ``SKEW_WINDOW``
     - RW
     - 16
     - 7:0 skew window after E, in bit periods
   * - 0x300025
     - ``SIDE_OFFSET``
     - RW
     - 2
     - 7:0 offset of the left-side timeline against the right, in bit
       periods, two's complement. Written only while the left lane domain
       is in reset.
   * - 0x300026
     - ``END_ENABLE``
     - RW
     - 0x3FFFFFFF
     - 29:0 lanes that the input end waits for
   * - 0x300027
     - ``LATE_COUNT``
     - R
     - 0
     - 15:0 output frames sent without their summary (late result), held at
       0xFFFF

The reset values of ``ALIGN_TIMEOUT`` and ``SKEW_WINDOW`` are parameters of
``tm_regs_right``, and that of ``SIDE_OFFSET`` is set by ``tm_top``. The
left lane receivers add ``SIDE_OFFSET`` to their frame ends without a
synchronizer, so a write while they run can give one frame a wrong event
number, and the slot reader then drops it. No register can request a left
lane reset yet, so the host must leave ``SIDE_OFFSET`` at the value of the
build.

The fields of the lane status words are those of the lane receiver's status
output in the specification. The status and counters are read in the lane's
own clock domain, so every word is one consistent sample.

Spy registers
~~~~~~~~~~~~~

Spy lane k is input lane k for k = 0 to 29 and output lane k - 30 for k = 30
to 33.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x400000
     - ``SPY_FREEZE``
     - RW
     - 0
     - 0 set to freeze every spy lane at its next event boundary, cleared
       to re-arm them
   * - 0x400001
     - ``SPY_ACK_INPUT``
     - R
     - 0
     - 29:0 spy lane k is frozen
   * - 0x400002
     - ``SPY_ACK_OUTPUT``
     - R
     - 0
     - 3:0 spy lane 30 + k is frozen
   * - 0x400010 + k
     - ``SPY_POINTER[k]``, k = 0 to 33
     - R
     - 0
     - 31 valid (the lane is frozen), 30 the buffer has wrapped, 29 the slot
       at the pointer holds an event cut by a lane reset, 6:0 slot that the
       next event would use (0 to 95). Reads as zero while bit 31 is clear.
   * - 0x410000 + 1024k + 2w + h
     - ``SPY_DATA[k][w]``, w = 0 to 479, h = 0 or 1
     - R
     -
     - h = 0 gives bits 31:0 and h = 1 bits 35:32 of word w

Access to a domain in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - While in reset or with its clock stopped
   * - system
     - Nothing is received or answered. Frames in flight are lost and the
       host retries.
   * - core, left lane, right lane
     - The first access returns TIMEOUT after 1024 system cycles
       (8.19 us). Every later access to that domain returns DOWN at once,
       until the domain shows it is running again.
   * - spy read side
     - Always answers. The acknowledge and pointer of a lane whose clock
       has stopped keep their last values, and its data words return what
       the EBR holds.

A bridge treats its domain as running when the destination's heartbeat, a
level that toggles every 4 destination cycles while the domain is out of
reset, has changed within the last 64 system cycles. When the domain runs
again, the bridge waits 32 more system cycles before it passes the next
access. A write that returned TIMEOUT may or may not have taken effect, and
it is safe to repeat it.

UDP request and reply
---------------------

The board answers ARP and register requests on its RGMII port at 1 Gb/s. A
request is one UDP datagram to port 50000 of the board's IPv4 address, and
every accepted request gets exactly one reply. The reply goes to the MAC
address, IPv4 address and UDP port that the request came from, so the board
keeps no ARP cache and no state between requests. A reply carries the
board's MAC and IPv4 addresses as they stand when it is sent, so a request
that changes them is answered from the new ones. All fields are big-endian.

Receive checks
~~~~~~~~~~~~~~

A frame is taken only when all of these hold. Anything else is dropped
without a reply.

- The FCS is correct and the frame is 64 to 1522 bytes long.
- The destination MAC address is the board's or broadcast.
- For ARP: hardware type 1, protocol 0x0800, lengths 6 and 4, operation 1
  (request), and a target address equal to ``IP_ADDRESS``.
- For IPv4: version 4 with a 20-byte header, a correct header checksum, no
  fragmentation, protocol 17, the board's address, UDP destination port
  50000, a UDP length of at least 16 and an IP total length equal to the UDP
  length plus 20. The UDP checksum of a request is not checked.
- The request starts with the magic number and version below. A datagram
  that fails only this check is counted in ``BAD_REQUEST_COUNT``.

An ARP reply carries operation 2, the board's MAC and IPv4 addresses as
sender and the requester's as target.

Request
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - magic number 0x544D
   * - 2
     - version, 1
   * - 3
     - zero
   * - 4 to 7
     - sequence number, returned unchanged in the reply
   * - 8 on
     - operations, one after the other

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - opcode: 1 read, 2 write, 3 block read
   * - 1
     - zero
   * - 2 to 3
     - block read: number of words. Read and write: ignored (1 by convention)
   * - 4 to 7
     - register address
   * - 8 to 11
     - write only: the data

Reply
~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - magic number 0x544D
   * - 2
     - version, 1
   * - 3
     - status of the request: the first status other than OK, else OK
   * - 4 to 7
     - sequence number of the request
   * - 8 on
     - one result per executed operation, in request order

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - opcode of the operation
   * - 1
     - status of the operation
   * - 2 to 3
     - number of data words that follow
   * - 4 to 7
     - address of the operation
   * - 8 on
     - data words

The IPv4 header of a reply has identification 0, the don't-fragment flag and
a TTL of 64, and its UDP checksum is zero. Short replies are padded to the
minimum frame size.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - done
   * - 1
     - BAD_ADDRESS
     - no register at the address, nothing was done
   * - 2
     - ACCESS
     - write to a read-only register or read of a write-only entry, nothing
       was done
   * - 3
     - TIMEOUT
     - the domain did not answer within 1024 system cycles. A write may or
       may not have taken effect
   * - 4
     - DOWN
     - the domain timed out before and has not shown that it runs again.
       The access did not reach the domain
   * - 5
     - BAD_OPCODE
     - unknown opcode. The result has no data and the request ends here
   * - 6
     - TOO_LONG
     - request status only. The next result would not fit in the reply, so
       that operation and the rest were not executed
   * - 7
     - TRUNCATED
     - request status only. The datagram ended inside an operation, which
       was not executed

Execution
~~~~~~~~~

Operations run in order, one register access at a time. A read returns one
word. A write returns no data. A block read reads ``count`` consecutive
addresses and stops at the first one that fails, so its count gives the words
read before the failure and its status gives the reason. Statuses 1 to 4 end
only their own operation, and the next operation runs. A count of zero reads
nothing and returns OK.

A reply holds at most 1472 bytes of UDP payload (368 words), two of which are
the reply header. The engine checks before each operation that its whole
result fits, which for a block read is 2 + ``count`` words. A single block
read can therefore return at most 364 words, which is 182 spy words, and a
longer one returns TOO_LONG.

Reads have no side effects and every write stores a value, so a request can
be sent again when its reply is lost. The sequence number only lets the host
match replies to requests. The board does not check it.

The request with sequence number 42 that reads ``ID`` is, after the UDP header::

   54 4D 01 00  00 00 00 2A  01 00 00 01  00 00 00 00

and its reply payload is::

   54 4D 01 00  00 00 00 2A  01 00 00 01  00 00 00 00  54 4D 00 01

Timing
~~~~~~

The engine serves one request at a time. A request waits in the 2048-byte
receive FIFO while the one before it is executed and its reply is sent, and a
frame that does not fit whole in the FIFO is dropped and counted in
``RX_DROP_COUNT``. The engine takes the next frame only after the
transmitter has sent the last byte of the reply before it, so a reply is
never overwritten while it is sent.

Reads of system and spy registers, the spy data words included, are issued
one per system cycle and return in order. Every operation also costs about
25 system cycles of its own, so a single read of such a register takes 26
system cycles, a write 30 and a block read of n such addresses n + 25. The
reply to one block read in a minimum-size frame starts about n + 110 system
cycles after the frame has arrived. An access through a bridge is issued
alone, once every earlier access of the operation has returned. A reply of
w words is 4w + 54 bytes on the line with its preamble, sent at one byte per
system cycle.

The engine reads a request frame at most one byte per system cycle, and no
faster than the receive FIFO publishes it, which is one byte per receive
cycle from the end of the frame (see the specification, Receive FIFO). The
reply is sent only after the last byte of the frame has been read, so every
byte after the datagram delays it by about one system cycle.

.. list-table::
   :header-rows: 1

   * - Request
     - Reply starts
     - Reply ends
   * - block read of 364 spy addresses
     - 3.8 us
     - 16.0 us
   * - read of ``ID`` queued behind it
     - 16.9 us
     - 17.5 us

The times count from the end of the first request frame. They come from an
Icarus run of the ``tm_sys`` unit harness with the two requests sent back to
back (``runs/tb_spy_freeze.md``). A host that sends one block read of at most
364 system or spy addresses every 20 us, in a frame whose only bytes after
the datagram are the padding to the minimum frame size, is therefore answered
before its next request arrives. An access to a domain in reset adds 8.19 us
for the first TIMEOUT.

Spy buffers
-----------

Every lane has its own spy buffer of 96 events. Spy lanes 0 to 29 are the
input lanes, written by their lane receivers, and spy lanes 30 to 33 are
output lanes 0 to 3. Each buffer is one EBR of 512 words of 36 bits. An event
is five words, written by the lane's own clock in the order the lane sends
them, and event slot s holds words 5s to 5s + 4. For an input lane these are
payload words 0 to 3 and the status word of the frame, as the lane receiver
defines them. For an output lane they are payload words 0 to 3 as sent, in
bits 31:0, and a frame record with the layout of the input status word: the
frame number in 35:12, equal to the event number of the input records of the
same event, the tag sent in 11:7, the count in 6:4, a one in bit 3, the late
flag in bit 2 and the lane's two header flags in 1:0. The system clock reads
the buffers through the ``SPY_DATA`` window, two addresses per word.

Reading a buffer
~~~~~~~~~~~~~~~~

1. Write 1 to ``SPY_FREEZE``.
2. Poll ``SPY_ACK_INPUT`` and ``SPY_ACK_OUTPUT``, or bit 31 of the
   ``SPY_POINTER`` words, until the lanes of interest are frozen.
3. Read ``SPY_POINTER[k]``. The pointer p is the slot that the next event
   would use, so the newest event is in slot p - 1 (modulo 96). When bit 30
   is set, the buffer holds 96 events from slot p (oldest) round to slot
   p - 1. Otherwise it holds slots 0 to p - 1.
4. Read the words with block reads of at most 364 addresses.
5. Write 0 to ``SPY_FREEZE`` to re-arm every lane.

The freeze reaches every lane through a synchronizer and takes effect at the
lane's next event boundary. An event that is being written when the freeze
arrives is completed first, so no event is torn. The lane then stops writing,
skips whole events for as long as it stays frozen, and raises its
acknowledge. The system side takes the pointer only after it has seen the
acknowledge for two cycles, when the lane no longer moves it. Before that the
pointer reads as zero with bit 31 clear, so a moving pointer is never
returned. The pointer of an idle lane is valid within 5 lane cycles and 5
system cycles of the write, and that of a busy lane after its current event.

Re-arming clears the acknowledge in the same way, and the lane starts writing
again with its next whole event. The buffer can be read without a freeze, but
a word can then change while it is read.

Resets and stopped clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

The pointer and the wrap flag of a lane survive a reset of the lane's domain,
so the events before a relock stay readable. An event cut by a lane reset
leaves its slot partly rewritten. That slot is the one at the pointer, and
bit 29 of ``SPY_POINTER`` stays set until the next event has been written
whole. While it is set, a wrapped buffer holds 95 valid events.

A lane whose clock has stopped keeps its acknowledge and pointer. A freeze
requested while the clock is stopped is acknowledged when the clock returns.
``SPY_FREEZE`` is a configuration register and keeps its value through a
system reset.

Concurrent requests
-------------------

Requests from any number of hosts are served one at a time, in the order in
which their frames have arrived whole at the receiver. The operations of one
request are never interleaved with those of another, so a request is atomic
with respect to other requests. It is not atomic with respect to the
hardware or to resets.

Cases on one register or resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two hosts write the same register
     - The later request in arrival order wins.
   * - Two hosts write table entries
     - ``TABLE_HIGH`` is shared. A host must write ``TABLE_HIGH`` and the
       entries in the same request, or the top bits of one host can be
       committed with the other host's entries.
   * - A table entry, window, weight or threshold is written while events
       are in the pipeline
     - Every event that can have read the entry or register during or after
       the write carries the table-written flag (see "Core registers" for
       the cycles and the open case of the mergers). Such an event can have
       used the old or the new value read by read and field by field, or,
       for a table entry read in the same cycle, undefined data.
   * - ``LANE_ENABLE``, ``END_ENABLE``, ``ALIGN_TIMEOUT`` or ``SKEW_WINDOW``
       is written while events run
     - The order is free. The value takes effect in its own domain in the
       cycle after the write, and the event or scan running at that moment
       can use either value.
   * - ``SIDE_OFFSET`` is written while the left lanes run
     - Not allowed. One left frame can get a wrong event number and be
       dropped.
   * - A register is read in the cycle in which a status bit or counter
       changes
     - The order is free. Each word is one sample taken in one cycle of its
       own domain, so it holds the old or the new value. The bits of
       ``CLOCK_STATUS`` are synchronized one by one and can show two
       simultaneous changes one sample apart, and ``LANE_STATUS[n]`` and
       ``LANE_COUNTERS[n]`` are two reads and two samples.
   * - A counter is read in the cycle in which an event updates it
     - The read returns the value before or after that event.
   * - A spy lane is read while it is not frozen
     - A word can belong to the old or the new event. A word read while its
       lane writes the same word is undefined, because the spy block RAM is
       written on the lane clock and read on the system clock.
   * - One host freezes the spy buffers and another re-arms them
     - The later write wins. The pointer is valid only while bit 31 is set.
   * - ``SPY_FREEZE`` is written and ``SPY_POINTER[k]`` is read in the same
       request
     - The order is free. The pointer reads zero until the lane has
       acknowledged, and then its frozen value.
   * - Two hosts start MDIO transactions
     - A command written while the master is busy is stored in
       ``MDIO_COMMAND`` but starts nothing, and the running transaction
       carries on. Busy is set by the next operation of the same request.
       Hosts must poll ``MDIO_STATUS`` and must not share the master.
   * - A request arrives while another is executed
     - It waits in the receive FIFO and runs after the reply of the first
       has been sent. None of its operations runs in between.
   * - A request is repeated because its reply was lost
     - Reads return the current values and writes store the same values
       again, so the outcome is that of one request.

Requests and resets
~~~~~~~~~~~~~~~~~~~

A reset of the system domain or of the RGMII receive domain ends the request
being served without a reply. The operations executed before the reset keep
their effect, and the frames waiting in the receive FIFO are lost. A request
that touches a domain in reset gets TIMEOUT or DOWN for that access, and the
other operations of the request run as usual.

A core reset restarts the counter walk, which clears the counters, and a
counter read that arrives in the first cycle after the reset waits for the
walk and returns zero. The configuration registers and the copies of the
windows, weights and thresholds in the core keep their values.
