# An excerpt of the abstract of the final database, with mgmt_out_valid moved to the west edge.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mcp
  FOREIGN mcp 0 0 ;
  CLASS BLOCK ;
  SIZE 168.48 BY 251.64 ;
  PIN clk_1g
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84 0 84.024 0.24 ;
    END
  END clk_1g
  PIN div_sync
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.96 0 84.984 0.24 ;
    END
  END div_sync
  PIN mgmt_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  168.24 98.688 168.48 98.712 ;
    END
  END mgmt_in_valid
  PIN mgmt_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 163.968 0.24 163.992 ;
    END
  END mgmt_out_valid
  PIN otu_tap_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.664 0.24 23.688 ;
    END
  END otu_tap_valid[0]
  PIN otu_tap_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.864 0.24 54.888 ;
    END
  END otu_tap_valid[1]
  PIN otu_tap_valid[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.016 0.24 86.04 ;
    END
  END otu_tap_valid[2]
  PIN otu_tap_valid[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.216 0.24 117.24 ;
    END
  END otu_tap_valid[3]
  PIN otu_tap_valid[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 148.416 0.24 148.44 ;
    END
  END otu_tap_valid[4]
  PIN otu_tap_valid[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 179.616 0.24 179.64 ;
    END
  END otu_tap_valid[5]
  PIN otu_tap_valid[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 210.768 0.24 210.792 ;
    END
  END otu_tap_valid[6]
  PIN otu_tap_valid[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 241.968 0.24 241.992 ;
    END
  END otu_tap_valid[7]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.52 0 83.544 0.24 ;
    END
  END rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.48 0 84.504 0.24 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.44 0 85.464 0.24 ;
    END
  END scan_en
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.04 0 83.064 0.24 ;
    END
  END scan_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  164.936 1.071 165.224 250.569 ;
        RECT  154.136 1.071 154.424 250.569 ;
        RECT  143.336 1.071 143.624 250.569 ;
        RECT  132.536 1.071 132.824 250.569 ;
        RECT  121.736 1.071 122.024 250.569 ;
        RECT  110.936 1.071 111.224 250.569 ;
        RECT  100.136 1.071 100.424 250.569 ;
        RECT  89.336 1.071 89.624 250.569 ;
        RECT  78.536 1.071 78.824 250.569 ;
        RECT  67.736 1.071 68.024 250.569 ;
        RECT  56.936 1.071 57.224 250.569 ;
        RECT  46.136 1.071 46.424 250.569 ;
        RECT  35.336 1.071 35.624 250.569 ;
        RECT  24.536 1.071 24.824 250.569 ;
        RECT  13.736 1.071 14.024 250.569 ;
        RECT  2.936 1.071 3.224 250.569 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  165.576 1.071 165.864 250.569 ;
        RECT  154.776 1.071 155.064 250.569 ;
        RECT  143.976 1.071 144.264 250.569 ;
        RECT  133.176 1.071 133.464 250.569 ;
        RECT  122.376 1.071 122.664 250.569 ;
        RECT  111.576 1.071 111.864 250.569 ;
        RECT  100.776 1.071 101.064 250.569 ;
        RECT  89.976 1.071 90.264 250.569 ;
        RECT  79.176 1.071 79.464 250.569 ;
        RECT  68.376 1.071 68.664 250.569 ;
        RECT  57.576 1.071 57.864 250.569 ;
        RECT  46.776 1.071 47.064 250.569 ;
        RECT  35.976 1.071 36.264 250.569 ;
        RECT  25.176 1.071 25.464 250.569 ;
        RECT  14.376 1.071 14.664 250.569 ;
        RECT  3.576 1.071 3.864 250.569 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 168.48 250.979 ;
    LAYER LVTP ;
     RECT  0 0 168.48 250.979 ;
    LAYER SLVTN ;
     RECT  0 0 168.48 250.979 ;
    LAYER SLVTP ;
     RECT  0 0 168.48 250.979 ;
    LAYER M1 ;
     RECT  0 0 168.48 250.979 ;
    LAYER M2 ;
     RECT  0 0 168.48 250.979 ;
    LAYER M3 ;
     RECT  0 0 168.48 250.979 ;
    LAYER M4 ;
     RECT  0 0 168.48 250.979 ;
    LAYER M5 ;
     RECT  0 0 168.48 250.979 ;
    LAYER M6 ;
     RECT  0 0 168.48 250.979 ;
    LAYER M7 ;
     RECT  0 0 168.48 250.979 ;
  END
END mcp
END LIBRARY
