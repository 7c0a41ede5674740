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
        (INTERCONNECT launch/Q capture/DI (120:130:140) (120:130:140))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture)
    (DELAY
      (ABSOLUTE
        (COND enable (IOPATH CLK Q (329:362:395) (329:362:395)))
      )
    )
  )
)
