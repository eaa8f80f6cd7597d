Unit interfaces
===============

This note fixes the boundaries between the RTL units so that they can be
built and checked one at a time. Bit fields and arithmetic are defined in
``specification.rst``. Buses that carry one field per item are flat, item 0 in
the least significant bits, so item i of a W-bit field sits at
``[W*i +: W]``.

Conventions
-----------

- Every unit has ``clk`` and an active-high ``rst``. Units use synchronous
  reset. The domain's reset synchronizer asserts ``rst`` asynchronously and
  releases it on a clock edge, and the clock is running whenever ``rst`` is
  released.
- A core unit starts on a one-cycle ``start`` pulse, with its inputs stable
  from that cycle until the next ``start``. It raises ``done`` for one cycle
  exactly ``LAT_x`` cycles later (``rtl/core/tm_budget.vh``) and holds its
  outputs from ``done`` until its own next ``done``. The next ``start`` comes
  48 cycles after the previous one, or later.
- Table write ports are in the core domain: ``*_we``, ``*_addr``,
  ``*_wdata``, 36-bit data. A unit that keeps several copies of a table writes
  every copy.
- Module names begin with ``tm_``. One module per file, named after it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Function
   * - ``tm_top``
     - all
     - top level, I/O cells, clocking and every unit
   * - ``tm_clocking``
     - all
     - PLLs, edge clocks, dividers, start-up, phase check, domain resets
   * - ``tm_timeline``
     - one per reference-family domain
     - slot counter of one frame period, event counter, started by the
       single start strobe
   * - ``tm_lane_rx``
     - left or right lane
     - DELAYF control, gearbox, eye centring, frame alignment, drift
       tracking, CRC and header checks, frame-end position
   * - ``tm_lane_buffer``
     - lane write, core read
     - event-slotted EBR ring of one lane
   * - ``tm_input_end``
     - right lane
     - latches E and applies the forward step and return rules
   * - ``tm_slot_reader``
     - core
     - reads the 30 slots of an event, accepts or drops each lane, keeps the
       expected tag, and starts the event path
   * - ``tm_projection``
     - core
     - one per stack
   * - ``tm_finder``
     - core
     - one per stack
   * - ``tm_merger``
     - core
     - one per boundary, duplicate matrix
   * - ``tm_resolve``
     - core
     - duplicate resolution over all boundaries in rank order
   * - ``tm_sort``
     - core
     - top-16 insertion sort on keys and indices
   * - ``tm_core``
     - core
     - projection to output buffer write, with the fixed schedule
   * - ``tm_output``
     - core write, right lane read
     - output buffer, framer and serializer, placed at E + 400
   * - ``tm_spy``
     - lane write, system read
     - 34 spy EBRs with freeze and acknowledge
   * - ``tm_sys``
     - system and RGMII receive
     - MAC, ARP, IPv4 and UDP, register bus and the bridges
   * - ``tm_core_regs``
     - core
     - core-domain registers and table write ports

Core event path ports
---------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Inputs
     - Outputs
   * - ``tm_projection #(STACK)``
     - ``start``, ``in_valid[23:0]``, ``in_word[24*32-1:0]``,
       ``tbl_we``, ``tbl_addr[6:0]``, ``tbl_wdata[35:0]``
     - ``done``, ``out_valid[23:0]``, ``out_yl[24*14-1:0]``,
       ``out_yr[24*14-1:0]``, ``out_a[24*7-1:0]``, ``out_row[24*4-1:0]``
   * - ``tm_finder #(STACK)``
     - ``start``, ``in_valid``, ``in_yl``, ``in_yr``, ``in_a``, ``in_row``
       as above, ``win_y[6*10-1:0]``, ``win_a[6*6-1:0]``, ``tbl_we``,
       ``tbl_addr[8:0]`` (layer in 8:6, mask in 5:0), ``tbl_wdata[35:0]``
     - ``done``, ``cand_valid[5:0]``, ``cand_mask[6*6-1:0]``,
       ``cand_n[6*3-1:0]``, ``cand_y0[6*14-1:0]``, ``cand_c[6*12-1:0]``,
       ``cand_a[6*7-1:0]``, ``cand_z[6*7-1:0]``, ``cand_row[6*4-1:0]``,
       ``cand_chi2[6*12-1:0]``, ``overflow``
   * - ``tm_merger #(BOUNDARY)``
     - ``start``, ``left_valid[5:0]``, ``left_y0``, ``left_c``,
       ``left_a``, ``left_z``, the same for ``right_``, ``weight[4*12-1:0]``
       (Y0, C, A, Z), ``threshold[23:0]``
     - ``done``, ``dup[35:0]``, bit 6i+j for left candidate i and right
       candidate j
   * - ``tm_resolve``
     - ``start``, ``cand_valid[29:0]``, ``cand_n[30*3-1:0]``,
       ``cand_chi2[30*12-1:0]``, ``dup[4*36-1:0]``, candidate g = 6 * stack
       + number
     - ``done``, ``survive[29:0]``
   * - ``tm_sort``
     - ``start``, ``valid[29:0]``, ``key[30*12-1:0]`` (|C|)
     - ``done``, ``rank_index[16*5-1:0]``, ``rank_valid[15:0]``,
       ``truncated``

``tm_merger`` starts when the finders are done, and ``tm_resolve`` starts
within the merger budget, so ``LAT_MERGER`` covers both.

Core configuration
------------------

``tm_core_regs`` holds the window, weight and threshold registers that the
host reads and writes. ``tm_core`` keeps a copy of the windows in the block
of each stack (``stack[s]``) and a copy of the weights and threshold of each
boundary in the block of that boundary (``boundary[b]``), and passes them to
the finder and merger ports. The copies start from the defaults in
``rtl/tables/defaults.vh`` and have no reset. A host write reaches them
through a narrow write port.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``window_we``
     - 6
     - bit l writes the copies of ``WINDOW[l]``
   * - ``merge_we``
     - 12
     - bit 3b writes ``MERGE_WEIGHT_YC[b]``, bit 3b + 1
       ``MERGE_WEIGHT_AZ[b]`` and bit 3b + 2 ``MERGE_THRESHOLD[b]``
   * - ``config_wdata``
     - 28
     - bits 27:0 of the bus write data, in the register's layout

The strobes and the data are registered in ``tm_core_regs``. At most one
strobe is asserted, for one cycle, in the cycle after the host write, so a
copy takes the new value one core cycle after the register.

Core to output
--------------

``tm_core`` writes the track words of each launched event into the half of
the output buffer that the launch before did not use, and names that half
in the summary. The output side keeps summaries by the lowest bit of the
event number.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ob_pay_we``
     - 1
     - write one track word
   * - ``ob_pay_addr``
     - 6
     - half in bit 5, global candidate index in 4:0
   * - ``ob_pay_data``
     - 32
     - track word
   * - ``ob_meta_we``
     - 1
     - write the event's summary, last, after every track word
   * - ``ob_meta_half``
     - 1
     - half that holds the event's track words
   * - ``ob_meta_data``
     - 128
     - ``rank_index`` in 79:0, ``rank_valid`` in 95:80, tag in 100:96,
       flags in 111:104 (lane dropped, reference relock, latency step,
       finder overflow, table written, late, truncated, zero from bit 104
       up), event number bits 15:0 in 127:112

The output side takes the summary of the half that its own event number
selects, and sends an empty frame with the late flag when that summary does
not carry its event number.

Lane side
---------

Every lane receiver reports the end of each frame on its own side's
timeline: ``frame_end`` for one lane cycle, with ``frame_pos[7:0]``, the bit
position 0 to 159 within the side's slot period at which the last frame bit
was at the pins. The lane buffer slot of event n is ``n mod 16``. Each slot
holds eight 36-bit words.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - event number in 35:12, tag in 11:7, count in 6:4, CRC good in 3,
       aligned in 2, sender flags in 1:0
   * - 1 to 4
     - tracklets 0 to 3 in 31:0
   * - 5
     - frame-end position on the right-side timeline in 7:0
   * - 6, 7
     - unused
