VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vbe_part
  FOREIGN vbe_part 0 0 ;
  CLASS BLOCK ;
  SIZE 190.512 BY 153.63 ;
  PIN busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 73.728 190.512 73.752 ;
    END
  END busy
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 76.8 190.512 76.824 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 81.408 190.512 81.432 ;
    END
  END core_rst_n
  PIN pix_in_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 82.176 190.512 82.2 ;
    END
  END pix_in_credit
  PIN pix_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 82.944 190.512 82.968 ;
    END
  END pix_in_data[0]
  PIN pix_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 90.624 190.512 90.648 ;
    END
  END pix_in_data[10]
  PIN pix_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 91.392 190.512 91.416 ;
    END
  END pix_in_data[11]
  PIN pix_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 92.16 190.512 92.184 ;
    END
  END pix_in_data[12]
  PIN pix_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 92.928 190.512 92.952 ;
    END
  END pix_in_data[13]
  PIN pix_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 93.696 190.512 93.72 ;
    END
  END pix_in_data[14]
  PIN pix_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 94.464 190.512 94.488 ;
    END
  END pix_in_data[15]
  PIN pix_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 95.232 190.512 95.256 ;
    END
  END pix_in_data[16]
  PIN pix_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 96 190.512 96.024 ;
    END
  END pix_in_data[17]
  PIN pix_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 96.768 190.512 96.792 ;
    END
  END pix_in_data[18]
  PIN pix_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 97.536 190.512 97.56 ;
    END
  END pix_in_data[19]
  PIN pix_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 83.712 190.512 83.736 ;
    END
  END pix_in_data[1]
  PIN pix_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 98.304 190.512 98.328 ;
    END
  END pix_in_data[20]
  PIN pix_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 99.072 190.512 99.096 ;
    END
  END pix_in_data[21]
  PIN pix_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 99.84 190.512 99.864 ;
    END
  END pix_in_data[22]
  PIN pix_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 100.608 190.512 100.632 ;
    END
  END pix_in_data[23]
  PIN pix_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 101.376 190.512 101.4 ;
    END
  END pix_in_data[24]
  PIN pix_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 102.144 190.512 102.168 ;
    END
  END pix_in_data[25]
  PIN pix_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 102.912 190.512 102.936 ;
    END
  END pix_in_data[26]
  PIN pix_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 103.68 190.512 103.704 ;
    END
  END pix_in_data[27]
  PIN pix_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 84.48 190.512 84.504 ;
    END
  END pix_in_data[2]
  PIN pix_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 85.248 190.512 85.272 ;
    END
  END pix_in_data[3]
  PIN pix_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 86.016 190.512 86.04 ;
    END
  END pix_in_data[4]
  PIN pix_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 86.784 190.512 86.808 ;
    END
  END pix_in_data[5]
  PIN pix_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 87.552 190.512 87.576 ;
    END
  END pix_in_data[6]
  PIN pix_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 88.32 190.512 88.344 ;
    END
  END pix_in_data[7]
  PIN pix_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 89.088 190.512 89.112 ;
    END
  END pix_in_data[8]
  PIN pix_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 89.856 190.512 89.88 ;
    END
  END pix_in_data[9]
  PIN pix_in_row_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 105.216 190.512 105.24 ;
    END
  END pix_in_row_end
  PIN pix_in_stripe_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 104.448 190.512 104.472 ;
    END
  END pix_in_stripe_end
  PIN pix_in_stripe_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 105.984 190.512 106.008 ;
    END
  END pix_in_stripe_start
  PIN pix_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 106.752 190.512 106.776 ;
    END
  END pix_in_valid
  PIN pix_out_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 72.96 190.512 72.984 ;
    END
  END pix_out_credit
  PIN pix_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 69.12 190.512 69.144 ;
    END
  END pix_out_data[0]
  PIN pix_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 61.44 190.512 61.464 ;
    END
  END pix_out_data[10]
  PIN pix_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 60.672 190.512 60.696 ;
    END
  END pix_out_data[11]
  PIN pix_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 59.904 190.512 59.928 ;
    END
  END pix_out_data[12]
  PIN pix_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 59.136 190.512 59.16 ;
    END
  END pix_out_data[13]
  PIN pix_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 58.368 190.512 58.392 ;
    END
  END pix_out_data[14]
  PIN pix_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 57.6 190.512 57.624 ;
    END
  END pix_out_data[15]
  PIN pix_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 56.832 190.512 56.856 ;
    END
  END pix_out_data[16]
  PIN pix_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 56.064 190.512 56.088 ;
    END
  END pix_out_data[17]
  PIN pix_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 55.296 190.512 55.32 ;
    END
  END pix_out_data[18]
  PIN pix_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 54.528 190.512 54.552 ;
    END
  END pix_out_data[19]
  PIN pix_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 68.352 190.512 68.376 ;
    END
  END pix_out_data[1]
  PIN pix_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 67.584 190.512 67.608 ;
    END
  END pix_out_data[2]
  PIN pix_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 66.816 190.512 66.84 ;
    END
  END pix_out_data[3]
  PIN pix_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 66.048 190.512 66.072 ;
    END
  END pix_out_data[4]
  PIN pix_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 65.28 190.512 65.304 ;
    END
  END pix_out_data[5]
  PIN pix_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 64.512 190.512 64.536 ;
    END
  END pix_out_data[6]
  PIN pix_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 63.744 190.512 63.768 ;
    END
  END pix_out_data[7]
  PIN pix_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 62.976 190.512 63 ;
    END
  END pix_out_data[8]
  PIN pix_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 62.208 190.512 62.232 ;
    END
  END pix_out_data[9]
  PIN pix_out_row_end
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 70.656 190.512 70.68 ;
    END
  END pix_out_row_end
  PIN pix_out_stripe_end
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 69.888 190.512 69.912 ;
    END
  END pix_out_stripe_end
  PIN pix_out_stripe_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 71.424 190.512 71.448 ;
    END
  END pix_out_stripe_start
  PIN pix_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 72.192 190.512 72.216 ;
    END
  END pix_out_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 80.64 190.512 80.664 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 78.336 190.512 78.36 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 79.104 190.512 79.128 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 75.264 190.512 75.288 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 74.496 190.512 74.52 ;
    END
  END scan_out[1]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  190.272 79.872 190.512 79.896 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 147.249 189.432 147.537 ;
        RECT  1.08 141.849 189.432 142.137 ;
        RECT  1.08 136.449 189.432 136.737 ;
        RECT  1.08 131.049 189.432 131.337 ;
        RECT  1.08 125.649 189.432 125.937 ;
        RECT  1.08 120.249 189.432 120.537 ;
        RECT  1.08 114.849 189.432 115.137 ;
        RECT  1.08 109.449 189.432 109.737 ;
        RECT  1.08 104.049 189.432 104.337 ;
        RECT  1.08 98.649 189.432 98.937 ;
        RECT  1.08 93.249 189.432 93.537 ;
        RECT  1.08 87.849 189.432 88.137 ;
        RECT  1.08 82.449 189.432 82.737 ;
        RECT  1.08 77.049 189.432 77.337 ;
        RECT  1.08 71.649 189.432 71.937 ;
        RECT  1.08 66.249 189.432 66.537 ;
        RECT  1.08 60.849 189.432 61.137 ;
        RECT  1.08 55.449 189.432 55.737 ;
        RECT  1.08 50.049 189.432 50.337 ;
        RECT  1.08 44.649 189.432 44.937 ;
        RECT  1.08 39.249 189.432 39.537 ;
        RECT  1.08 33.849 189.432 34.137 ;
        RECT  1.08 28.449 189.432 28.737 ;
        RECT  1.08 23.049 189.432 23.337 ;
        RECT  1.08 17.649 189.432 17.937 ;
        RECT  1.08 12.249 189.432 12.537 ;
        RECT  1.08 6.849 189.432 7.137 ;
        RECT  1.08 1.449 189.432 1.737 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 147.633 189.432 147.921 ;
        RECT  1.08 142.233 189.432 142.521 ;
        RECT  1.08 136.833 189.432 137.121 ;
        RECT  1.08 131.433 189.432 131.721 ;
        RECT  1.08 126.033 189.432 126.321 ;
        RECT  1.08 120.633 189.432 120.921 ;
        RECT  1.08 115.233 189.432 115.521 ;
        RECT  1.08 109.833 189.432 110.121 ;
        RECT  1.08 104.433 189.432 104.721 ;
        RECT  1.08 99.033 189.432 99.321 ;
        RECT  1.08 93.633 189.432 93.921 ;
        RECT  1.08 88.233 189.432 88.521 ;
        RECT  1.08 82.833 189.432 83.121 ;
        RECT  1.08 77.433 189.432 77.721 ;
        RECT  1.08 72.033 189.432 72.321 ;
        RECT  1.08 66.633 189.432 66.921 ;
        RECT  1.08 61.233 189.432 61.521 ;
        RECT  1.08 55.833 189.432 56.121 ;
        RECT  1.08 50.433 189.432 50.721 ;
        RECT  1.08 45.033 189.432 45.321 ;
        RECT  1.08 39.633 189.432 39.921 ;
        RECT  1.08 34.233 189.432 34.521 ;
        RECT  1.08 28.833 189.432 29.121 ;
        RECT  1.08 23.433 189.432 23.721 ;
        RECT  1.08 18.033 189.432 18.321 ;
        RECT  1.08 12.633 189.432 12.921 ;
        RECT  1.08 7.233 189.432 7.521 ;
        RECT  1.08 1.833 189.432 2.121 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  1.08 0.031 190.512 153.257 ;
    LAYER LVTP ;
     RECT  1.08 0.031 190.512 153.257 ;
    LAYER RVTN ;
     RECT  1.08 0.031 190.512 153.257 ;
    LAYER RVTP ;
     RECT  1.08 0.031 190.512 153.257 ;
    LAYER SLVTN ;
     RECT  1.08 0.031 190.512 153.257 ;
    LAYER SLVTP ;
     RECT  1.08 0.031 190.512 153.257 ;
    LAYER M1 ;
     RECT  1.08 0.031 190.512 153.257 ;
    LAYER M2 ;
     RECT  1.08 0.031 190.512 153.257 ;
    LAYER M3 ;
     RECT  1.08 0.031 190.512 153.257 ;
    LAYER M4 ;
     RECT  1.08 0.031 190.512 153.257 ;
    LAYER M5 ;
     RECT  1.08 0.031 190.512 153.257 ;
    LAYER M6 ;
     RECT  1.08 0.031 190.512 153.257 ;
  END
END vbe_part
END LIBRARY
