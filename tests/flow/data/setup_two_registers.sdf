(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT pll/CLKOP gbuf/CLKI (100:110:120) (100:110:120))
        (INTERCONNECT gbuf/CLKO front.count_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT gbuf/CLKO back.total_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT front.count_TRELLIS_FF_Q_1/Q back.total_LUT4_Z/A (200:250:300) (200:250:300))
        (INTERCONNECT back.total_LUT4_Z/F back.total_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
      )
    )
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE pll)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE gbuf)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE front.count_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE back.total_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE back.total_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (60:65:70) (10:20:30))
      (SETUPHOLD (negedge DI) (posedge CLK) (60:65:70) (10:20:30))
    )
  )
)
