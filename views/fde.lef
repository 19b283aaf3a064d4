# Written by make views (flow/views.tcl) from the final layout
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fde
  FOREIGN fde 0 0 ;
  CLASS BLOCK ;
  SIZE 370.062 BY 226.53 ;
  PIN cir_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 157.632 0.084 157.656 ;
    END
  END cir_first
  PIN cir_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.832 0.084 68.856 ;
    END
  END cir_i[0]
  PIN cir_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 157.536 0.084 157.56 ;
    END
  END cir_i[10]
  PIN cir_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 157.44 0.084 157.464 ;
    END
  END cir_i[11]
  PIN cir_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 157.344 0.084 157.368 ;
    END
  END cir_i[1]
  PIN cir_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 157.248 0.084 157.272 ;
    END
  END cir_i[2]
  PIN cir_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.928 0.084 68.952 ;
    END
  END cir_i[3]
  PIN cir_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 157.152 0.084 157.176 ;
    END
  END cir_i[4]
  PIN cir_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 157.056 0.084 157.08 ;
    END
  END cir_i[5]
  PIN cir_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.96 0.084 156.984 ;
    END
  END cir_i[6]
  PIN cir_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.864 0.084 156.888 ;
    END
  END cir_i[7]
  PIN cir_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.768 0.084 156.792 ;
    END
  END cir_i[8]
  PIN cir_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.672 0.084 156.696 ;
    END
  END cir_i[9]
  PIN cir_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.576 0.084 156.6 ;
    END
  END cir_last
  PIN cir_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.48 0.084 156.504 ;
    END
  END cir_q[0]
  PIN cir_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.384 0.084 156.408 ;
    END
  END cir_q[10]
  PIN cir_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.288 0.084 156.312 ;
    END
  END cir_q[11]
  PIN cir_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.192 0.084 156.216 ;
    END
  END cir_q[1]
  PIN cir_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.096 0.084 156.12 ;
    END
  END cir_q[2]
  PIN cir_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156 0.084 156.024 ;
    END
  END cir_q[3]
  PIN cir_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.904 0.084 155.928 ;
    END
  END cir_q[4]
  PIN cir_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.808 0.084 155.832 ;
    END
  END cir_q[5]
  PIN cir_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.712 0.084 155.736 ;
    END
  END cir_q[6]
  PIN cir_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.616 0.084 155.64 ;
    END
  END cir_q[7]
  PIN cir_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.52 0.084 155.544 ;
    END
  END cir_q[8]
  PIN cir_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.424 0.084 155.448 ;
    END
  END cir_q[9]
  PIN cir_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.328 0.084 155.352 ;
    END
  END cir_ready
  PIN cir_seq[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.232 0.084 155.256 ;
    END
  END cir_seq[0]
  PIN cir_seq[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.136 0.084 155.16 ;
    END
  END cir_seq[1]
  PIN cir_seq[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.04 0.084 155.064 ;
    END
  END cir_seq[2]
  PIN cir_seq[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.944 0.084 154.968 ;
    END
  END cir_seq[3]
  PIN cir_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.848 0.084 154.872 ;
    END
  END cir_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.536 0 145.56 0.084 ;
    END
  END clk
  PIN fr_chan[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.752 0.084 154.776 ;
    END
  END fr_chan[0]
  PIN fr_chan[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.656 0.084 154.68 ;
    END
  END fr_chan[1]
  PIN fr_chan[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.56 0.084 154.584 ;
    END
  END fr_chan[2]
  PIN fr_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.464 0.084 154.488 ;
    END
  END fr_first
  PIN fr_i0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.504 0.084 105.528 ;
    END
  END fr_i0[0]
  PIN fr_i0[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.128 0.084 112.152 ;
    END
  END fr_i0[10]
  PIN fr_i0[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.192 0.084 108.216 ;
    END
  END fr_i0[11]
  PIN fr_i0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.584 0.084 103.608 ;
    END
  END fr_i0[1]
  PIN fr_i0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.6 0.084 105.624 ;
    END
  END fr_i0[2]
  PIN fr_i0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.352 0.084 104.376 ;
    END
  END fr_i0[3]
  PIN fr_i0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.096 0.084 108.12 ;
    END
  END fr_i0[4]
  PIN fr_i0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.112 0.084 110.136 ;
    END
  END fr_i0[5]
  PIN fr_i0[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.152 0.084 109.176 ;
    END
  END fr_i0[6]
  PIN fr_i0[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.728 0.084 109.752 ;
    END
  END fr_i0[7]
  PIN fr_i0[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.96 0.084 108.984 ;
    END
  END fr_i0[8]
  PIN fr_i0[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.608 0.084 112.632 ;
    END
  END fr_i0[9]
  PIN fr_i1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.288 0.084 108.312 ;
    END
  END fr_i1[0]
  PIN fr_i1[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.752 0.084 106.776 ;
    END
  END fr_i1[10]
  PIN fr_i1[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.248 0.084 109.272 ;
    END
  END fr_i1[11]
  PIN fr_i1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.696 0.084 105.72 ;
    END
  END fr_i1[1]
  PIN fr_i1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.368 0.084 106.392 ;
    END
  END fr_i1[2]
  PIN fr_i1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108 0.084 108.024 ;
    END
  END fr_i1[3]
  PIN fr_i1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.256 0.084 104.28 ;
    END
  END fr_i1[4]
  PIN fr_i1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.392 0.084 103.416 ;
    END
  END fr_i1[5]
  PIN fr_i1[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.736 0.084 104.76 ;
    END
  END fr_i1[6]
  PIN fr_i1[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.136 0.084 107.16 ;
    END
  END fr_i1[7]
  PIN fr_i1[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.408 0.084 105.432 ;
    END
  END fr_i1[8]
  PIN fr_i1[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.792 0.084 105.816 ;
    END
  END fr_i1[9]
  PIN fr_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.368 0.084 154.392 ;
    END
  END fr_last
  PIN fr_pn[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.272 0.084 154.296 ;
    END
  END fr_pn[0]
  PIN fr_pn[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.176 0.084 154.2 ;
    END
  END fr_pn[1]
  PIN fr_q0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.696 0.084 141.72 ;
    END
  END fr_q0[0]
  PIN fr_q0[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.04 0.084 143.064 ;
    END
  END fr_q0[10]
  PIN fr_q0[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.36 0.084 135.384 ;
    END
  END fr_q0[11]
  PIN fr_q0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.728 0.084 133.752 ;
    END
  END fr_q0[1]
  PIN fr_q0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 142.464 0.084 142.488 ;
    END
  END fr_q0[2]
  PIN fr_q0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 134.976 0.084 135 ;
    END
  END fr_q0[3]
  PIN fr_q0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 134.592 0.084 134.616 ;
    END
  END fr_q0[4]
  PIN fr_q0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.608 0.084 136.632 ;
    END
  END fr_q0[5]
  PIN fr_q0[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.128 0.084 136.152 ;
    END
  END fr_q0[6]
  PIN fr_q0[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.28 0.084 137.304 ;
    END
  END fr_q0[7]
  PIN fr_q0[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.336 0.084 138.36 ;
    END
  END fr_q0[8]
  PIN fr_q0[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.792 0.084 141.816 ;
    END
  END fr_q0[9]
  PIN fr_q1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.672 0.084 132.696 ;
    END
  END fr_q1[0]
  PIN fr_q1[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.48 0.084 132.504 ;
    END
  END fr_q1[10]
  PIN fr_q1[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.256 0.084 140.28 ;
    END
  END fr_q1[11]
  PIN fr_q1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.984 0.084 130.008 ;
    END
  END fr_q1[1]
  PIN fr_q1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.152 0.084 133.176 ;
    END
  END fr_q1[2]
  PIN fr_q1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.464 0.084 130.488 ;
    END
  END fr_q1[3]
  PIN fr_q1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.424 0.084 131.448 ;
    END
  END fr_q1[4]
  PIN fr_q1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.808 0.084 131.832 ;
    END
  END fr_q1[5]
  PIN fr_q1[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.384 0.084 132.408 ;
    END
  END fr_q1[6]
  PIN fr_q1[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 134.112 0.084 134.136 ;
    END
  END fr_q1[7]
  PIN fr_q1[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.056 0.084 133.08 ;
    END
  END fr_q1[8]
  PIN fr_q1[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.76 0.084 137.784 ;
    END
  END fr_q1[9]
  PIN fr_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.08 0.084 154.104 ;
    END
  END fr_ready
  PIN fr_seq[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.984 0.084 154.008 ;
    END
  END fr_seq[0]
  PIN fr_seq[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.888 0.084 153.912 ;
    END
  END fr_seq[1]
  PIN fr_seq[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.792 0.084 153.816 ;
    END
  END fr_seq[2]
  PIN fr_seq[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.696 0.084 153.72 ;
    END
  END fr_seq[3]
  PIN fr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.6 0.084 153.624 ;
    END
  END fr_valid
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.296 226.446 115.32 226.53 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.072 226.446 123.096 226.53 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.864 226.446 120.888 226.53 ;
    END
  END haddr[11]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.104 226.446 115.128 226.53 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.344 226.446 121.368 226.53 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.36 226.446 123.384 226.53 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.168 226.446 123.192 226.53 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.592 226.446 122.616 226.53 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.208 226.446 122.232 226.53 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.536 226.446 121.56 226.53 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.576 226.446 120.6 226.53 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.976 226.446 123 226.53 ;
    END
  END haddr[9]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.896 226.446 124.92 226.53 ;
    END
  END hclk
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.704 226.446 124.728 226.53 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.904 226.446 119.928 226.53 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.656 226.446 118.68 226.53 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.672 226.446 120.696 226.53 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.04 226.446 119.064 226.53 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.08 226.446 118.104 226.53 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.984 226.446 118.008 226.53 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132 226.446 132.024 226.53 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.328 226.446 131.352 226.53 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.272 226.446 130.296 226.53 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.576 226.446 132.6 226.53 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.568 226.446 125.592 226.53 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.888 226.446 129.912 226.53 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.848 226.446 130.872 226.53 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.824 226.446 133.848 226.53 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.344 226.446 133.368 226.53 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.704 226.446 136.728 226.53 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.264 226.446 135.288 226.53 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.416 226.446 136.44 226.53 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.608 226.446 136.632 226.53 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.512 226.446 136.536 226.53 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.84 226.446 135.864 226.53 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.392 226.446 127.416 226.53 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.976 226.446 135 226.53 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.4 226.446 134.424 226.53 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.912 226.446 126.936 226.53 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.24 226.446 126.264 226.53 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.312 226.446 129.336 226.53 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.736 226.446 128.76 226.53 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.16 226.446 128.184 226.53 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.888 226.446 117.912 226.53 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.112 226.446 122.136 226.53 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 226.446 115.608 226.53 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.624 226.446 114.648 226.53 ;
    END
  END hreadyout
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.8 226.446 112.824 226.53 ;
    END
  END hresetn
  PIN hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.048 226.446 114.072 226.53 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.008 226.446 115.032 226.53 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.2 226.446 115.224 226.53 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.816 226.446 114.84 226.53 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.392 226.446 115.416 226.53 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.768 226.446 0.792 226.53 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.912 226.446 114.936 226.53 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.584 226.446 127.608 226.53 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.192 226.446 120.216 226.53 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.136 226.446 119.16 226.53 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.8 226.446 124.824 226.53 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.288 226.446 120.312 226.53 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.848 226.446 118.872 226.53 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.52 226.446 119.544 226.53 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.568 226.446 137.592 226.53 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.904 226.446 131.928 226.53 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.752 226.446 130.776 226.53 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.792 226.446 129.816 226.53 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.776 226.446 127.8 226.53 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.408 226.446 129.432 226.53 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.424 226.446 131.448 226.53 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.856 226.446 137.88 226.53 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.624 226.446 138.648 226.53 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.504 226.446 141.528 226.53 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.544 226.446 140.568 226.53 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.392 226.446 139.416 226.53 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.6 226.446 141.624 226.53 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.12 226.446 141.144 226.53 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.696 226.446 141.72 226.53 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.832 226.446 128.856 226.53 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.256 226.446 140.28 226.53 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.792 226.446 141.816 226.53 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.528 226.446 126.552 226.53 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.048 226.446 126.072 226.53 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.872 226.446 127.896 226.53 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.28 226.446 125.304 226.53 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.264 226.446 123.288 226.53 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.232 226.446 119.256 226.53 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.152 226.446 121.176 226.53 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.424 226.446 119.448 226.53 ;
    END
  END hwrite
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.848 0 154.872 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.064 0 200.088 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.552 0 183.576 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.648 0 183.672 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.744 0 183.768 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.84 0 183.864 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.936 0 183.96 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.032 0 184.056 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.128 0 184.152 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.224 0 184.248 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.32 0 184.344 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.416 0 184.44 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.512 0 184.536 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.608 0 184.632 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.704 0 184.728 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.8 0 184.824 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.896 0 184.92 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.992 0 185.016 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.088 0 185.112 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.184 0 185.208 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.28 0 185.304 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.376 0 185.4 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.472 0 185.496 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.568 0 185.592 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.664 0 185.688 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.76 0 185.784 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.856 0 185.88 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.952 0 185.976 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.048 0 186.072 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.144 0 186.168 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.24 0 186.264 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.336 0 186.36 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.432 0 186.456 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.528 0 186.552 0.084 ;
    END
  END scan_out[9]
  PIN sym_chan[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 205.344 370.062 205.368 ;
    END
  END sym_chan[0]
  PIN sym_chan[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 205.536 370.062 205.56 ;
    END
  END sym_chan[1]
  PIN sym_chan[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 206.112 370.062 206.136 ;
    END
  END sym_chan[2]
  PIN sym_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 204.096 370.062 204.12 ;
    END
  END sym_first
  PIN sym_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 34.368 370.062 34.392 ;
    END
  END sym_i[0]
  PIN sym_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 38.88 370.062 38.904 ;
    END
  END sym_i[10]
  PIN sym_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 38.688 370.062 38.712 ;
    END
  END sym_i[11]
  PIN sym_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 39.36 370.062 39.384 ;
    END
  END sym_i[12]
  PIN sym_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 40.224 370.062 40.248 ;
    END
  END sym_i[13]
  PIN sym_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 34.464 370.062 34.488 ;
    END
  END sym_i[1]
  PIN sym_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 36.576 370.062 36.6 ;
    END
  END sym_i[2]
  PIN sym_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 35.328 370.062 35.352 ;
    END
  END sym_i[3]
  PIN sym_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 35.424 370.062 35.448 ;
    END
  END sym_i[4]
  PIN sym_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 38.112 370.062 38.136 ;
    END
  END sym_i[5]
  PIN sym_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 37.344 370.062 37.368 ;
    END
  END sym_i[6]
  PIN sym_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 36.288 370.062 36.312 ;
    END
  END sym_i[7]
  PIN sym_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 37.728 370.062 37.752 ;
    END
  END sym_i[8]
  PIN sym_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 38.976 370.062 39 ;
    END
  END sym_i[9]
  PIN sym_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 47.424 370.062 47.448 ;
    END
  END sym_q[0]
  PIN sym_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 46.368 370.062 46.392 ;
    END
  END sym_q[10]
  PIN sym_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 48.672 370.062 48.696 ;
    END
  END sym_q[11]
  PIN sym_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 46.272 370.062 46.296 ;
    END
  END sym_q[12]
  PIN sym_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 44.64 370.062 44.664 ;
    END
  END sym_q[13]
  PIN sym_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 49.728 370.062 49.752 ;
    END
  END sym_q[1]
  PIN sym_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 48.288 370.062 48.312 ;
    END
  END sym_q[2]
  PIN sym_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 49.536 370.062 49.56 ;
    END
  END sym_q[3]
  PIN sym_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 46.464 370.062 46.488 ;
    END
  END sym_q[4]
  PIN sym_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 45.504 370.062 45.528 ;
    END
  END sym_q[5]
  PIN sym_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 45.312 370.062 45.336 ;
    END
  END sym_q[6]
  PIN sym_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 45.408 370.062 45.432 ;
    END
  END sym_q[7]
  PIN sym_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 47.328 370.062 47.352 ;
    END
  END sym_q[8]
  PIN sym_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 48.384 370.062 48.408 ;
    END
  END sym_q[9]
  PIN sym_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  369.978 76.128 370.062 76.152 ;
    END
  END sym_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  364.56 2.151 366.16 224.379 ;
        RECT  353.76 2.151 355.36 224.379 ;
        RECT  342.96 2.151 344.56 224.379 ;
        RECT  332.16 2.151 333.76 224.379 ;
        RECT  321.36 2.151 322.96 224.379 ;
        RECT  310.56 2.151 312.16 224.379 ;
        RECT  299.76 2.151 301.36 224.379 ;
        RECT  288.96 2.151 290.56 224.379 ;
        RECT  278.16 2.151 279.76 224.379 ;
        RECT  267.36 2.151 268.96 224.379 ;
        RECT  256.56 2.151 258.16 224.379 ;
        RECT  245.76 2.151 247.36 224.379 ;
        RECT  234.96 2.151 236.56 224.379 ;
        RECT  224.16 2.151 225.76 224.379 ;
        RECT  213.36 2.151 214.96 224.379 ;
        RECT  202.56 2.151 204.16 224.379 ;
        RECT  191.76 2.151 193.36 224.379 ;
        RECT  180.96 2.151 182.56 224.379 ;
        RECT  170.16 2.151 171.76 224.379 ;
        RECT  159.36 2.151 160.96 224.379 ;
        RECT  148.56 2.151 150.16 224.379 ;
        RECT  137.76 2.151 139.36 224.379 ;
        RECT  126.96 2.151 128.56 224.379 ;
        RECT  116.16 2.151 117.76 224.379 ;
        RECT  105.36 2.151 106.96 224.379 ;
        RECT  94.56 2.151 96.16 224.379 ;
        RECT  83.76 2.151 85.36 224.379 ;
        RECT  72.96 2.151 74.56 224.379 ;
        RECT  62.16 2.151 63.76 224.379 ;
        RECT  51.36 2.151 52.96 224.379 ;
        RECT  40.56 2.151 42.16 224.379 ;
        RECT  29.76 2.151 31.36 224.379 ;
        RECT  18.96 2.151 20.56 224.379 ;
        RECT  8.16 2.151 9.76 224.379 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  361.76 2.151 363.36 224.379 ;
        RECT  350.96 2.151 352.56 224.379 ;
        RECT  340.16 2.151 341.76 224.379 ;
        RECT  329.36 2.151 330.96 224.379 ;
        RECT  318.56 2.151 320.16 224.379 ;
        RECT  307.76 2.151 309.36 224.379 ;
        RECT  296.96 2.151 298.56 224.379 ;
        RECT  286.16 2.151 287.76 224.379 ;
        RECT  275.36 2.151 276.96 224.379 ;
        RECT  264.56 2.151 266.16 224.379 ;
        RECT  253.76 2.151 255.36 224.379 ;
        RECT  242.96 2.151 244.56 224.379 ;
        RECT  232.16 2.151 233.76 224.379 ;
        RECT  221.36 2.151 222.96 224.379 ;
        RECT  210.56 2.151 212.16 224.379 ;
        RECT  199.76 2.151 201.36 224.379 ;
        RECT  188.96 2.151 190.56 224.379 ;
        RECT  178.16 2.151 179.76 224.379 ;
        RECT  167.36 2.151 168.96 224.379 ;
        RECT  156.56 2.151 158.16 224.379 ;
        RECT  145.76 2.151 147.36 224.379 ;
        RECT  134.96 2.151 136.56 224.379 ;
        RECT  124.16 2.151 125.76 224.379 ;
        RECT  113.36 2.151 114.96 224.379 ;
        RECT  102.56 2.151 104.16 224.379 ;
        RECT  91.76 2.151 93.36 224.379 ;
        RECT  80.96 2.151 82.56 224.379 ;
        RECT  70.16 2.151 71.76 224.379 ;
        RECT  59.36 2.151 60.96 224.379 ;
        RECT  48.56 2.151 50.16 224.379 ;
        RECT  37.76 2.151 39.36 224.379 ;
        RECT  26.96 2.151 28.56 224.379 ;
        RECT  16.16 2.151 17.76 224.379 ;
        RECT  5.36 2.151 6.96 224.379 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 370.062 226.53 ;
    LAYER LVTP ;
     RECT  0 0 370.062 226.53 ;
    LAYER SLVTN ;
     RECT  0 0 370.062 226.53 ;
    LAYER SLVTP ;
     RECT  0 0 370.062 226.53 ;
    LAYER M1 ;
     RECT  0 0 370.062 226.53 ;
    LAYER M2 ;
     RECT  0 0 370.062 226.53 ;
    LAYER M3 ;
     RECT  0 0 370.062 226.53 ;
    LAYER M4 ;
     RECT  0 0 370.062 226.53 ;
    LAYER M5 ;
     RECT  0 0 370.062 226.53 ;
    LAYER M6 ;
     RECT  0 0 370.062 226.53 ;
    LAYER M7 ;
     RECT  0 0 370.062 226.53 ;
    LAYER M8 ;
     RECT  0 0 370.062 226.53 ;
    LAYER M9 ;
     RECT  0 0 370.062 226.53 ;
  END
END fde
END LIBRARY
