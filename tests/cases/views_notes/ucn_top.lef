# ucn_top.lef of run clean_8, cut to a few pins of each row and one strap of each supply
# ucn_top abstract, written by scripts/views/write_lef.tcl (make views)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ucn_top
  FOREIGN ucn_top 0 0 ;
  CLASS BLOCK ;
  SIZE 374.976 BY 234.36 ;
  PIN axi_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  339.36 234.276 339.384 234.36 ;
    END
  END axi_awaddr[0]
  PIN axi_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  327.648 234.276 327.672 234.36 ;
    END
  END axi_rvalid
  PIN cfg_phase
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.888 0 129.912 0.084 ;
    END
  END cfg_phase
  PIN chain_rx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  374.892 85.92 374.976 85.944 ;
    END
  END chain_rx_clk
  PIN chain_tx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  374.892 161.76 374.976 161.784 ;
    END
  END chain_tx_clk
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.272 0 130.296 0.192 ;
    END
  END core_clk
  PIN est_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  313.056 234.276 313.08 234.36 ;
    END
  END est_data[95]
  PIN est_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  320.832 234.276 320.856 234.36 ;
    END
  END est_ready
  PIN link_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  374.892 87.072 374.976 87.096 ;
    END
  END link_rx_data[0]
  PIN link_tx_ctl[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  374.892 161.376 374.976 161.4 ;
    END
  END link_tx_ctl[4]
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.472 0 125.496 0.084 ;
    END
  END rst_core_n
  PIN sample_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.808 0.084 119.832 ;
    END
  END sample_data[0]
  PIN sample_valid[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.376 0.084 113.4 ;
    END
  END sample_valid[7]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.144 0 126.168 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.824 0 61.848 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.936 0 195.96 0.084 ;
    END
  END scan_in[16]
  PIN scan_in[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.704 0 124.728 0.084 ;
    END
  END scan_in[64]
  PIN scan_out[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.544 0 68.568 0.084 ;
    END
  END scan_out[47]
  PIN scan_out[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.792 0 201.816 0.084 ;
    END
  END scan_out[63]
  PIN scan_out[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.88 0 134.904 0.084 ;
    END
  END scan_out[79]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  371.088 84.177 371.632 232.209 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  372.176 84.177 372.72 232.209 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 374.976 234.36 ;
    LAYER M7 ;
     RECT  0 0 374.976 234.36 ;
  END
END ucn_top
END LIBRARY
