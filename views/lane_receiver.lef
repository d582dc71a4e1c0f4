# generated-by: laypnr 0.25.0 source=a6fef608b6be
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lane_receiver
  FOREIGN lane_receiver 0 0 ;
  CLASS BLOCK ;
  SIZE 16.254 BY 20.52 ;
  PIN align_flush
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 8.208 16.254 8.232 ;
    END
  END align_flush
  PIN align_release
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 8.016 16.254 8.04 ;
    END
  END align_release
  PIN aligned
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 13.68 16.254 13.704 ;
    END
  END aligned
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 9.936 16.254 9.96 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 8.304 16.254 8.328 ;
    END
  END core_rst_n
  PIN lane_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.224 0.084 10.248 ;
    END
  END lane_clk
  PIN lane_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.928 0.084 2.952 ;
    END
  END lane_data[0]
  PIN lane_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.992 0.084 11.016 ;
    END
  END lane_data[10]
  PIN lane_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.848 0.084 16.872 ;
    END
  END lane_data[11]
  PIN lane_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.352 0.084 14.376 ;
    END
  END lane_data[12]
  PIN lane_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.752 0.084 16.776 ;
    END
  END lane_data[13]
  PIN lane_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.68 0.084 13.704 ;
    END
  END lane_data[14]
  PIN lane_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.888 0.084 15.912 ;
    END
  END lane_data[15]
  PIN lane_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.944 0.084 16.968 ;
    END
  END lane_data[16]
  PIN lane_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.808 0.084 5.832 ;
    END
  END lane_data[17]
  PIN lane_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.024 0.084 3.048 ;
    END
  END lane_data[18]
  PIN lane_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.88 0.084 8.904 ;
    END
  END lane_data[19]
  PIN lane_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.768 0.084 6.792 ;
    END
  END lane_data[1]
  PIN lane_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.464 0.084 4.488 ;
    END
  END lane_data[20]
  PIN lane_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.6 0.084 3.624 ;
    END
  END lane_data[21]
  PIN lane_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.272 0.084 4.296 ;
    END
  END lane_data[22]
  PIN lane_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.424 0.084 5.448 ;
    END
  END lane_data[23]
  PIN lane_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.824 0.084 7.848 ;
    END
  END lane_data[2]
  PIN lane_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.328 0.084 5.352 ;
    END
  END lane_data[3]
  PIN lane_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.12 0.084 15.144 ;
    END
  END lane_data[4]
  PIN lane_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.136 0.084 17.16 ;
    END
  END lane_data[5]
  PIN lane_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.04 0.084 17.064 ;
    END
  END lane_data[6]
  PIN lane_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.984 0.084 16.008 ;
    END
  END lane_data[7]
  PIN lane_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.84 0.084 9.864 ;
    END
  END lane_data[8]
  PIN lane_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.664 0.084 11.688 ;
    END
  END lane_data[9]
  PIN lane_hold
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 8.112 16.254 8.136 ;
    END
  END lane_hold
  PIN lane_in_reset
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 16.464 16.254 16.488 ;
    END
  END lane_in_reset
  PIN lane_marker
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.456 0.084 9.48 ;
    END
  END lane_marker
  PIN lane_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.368 0.084 16.392 ;
    END
  END lane_rst_n
  PIN overflow
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 12.528 16.254 12.552 ;
    END
  END overflow
  PIN read_entry[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 4.656 16.254 4.68 ;
    END
  END read_entry[0]
  PIN read_entry[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 10.704 16.254 10.728 ;
    END
  END read_entry[10]
  PIN read_entry[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 15.6 16.254 15.624 ;
    END
  END read_entry[11]
  PIN read_entry[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 15.216 16.254 15.24 ;
    END
  END read_entry[12]
  PIN read_entry[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 15.408 16.254 15.432 ;
    END
  END read_entry[13]
  PIN read_entry[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 14.064 16.254 14.088 ;
    END
  END read_entry[14]
  PIN read_entry[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 13.968 16.254 13.992 ;
    END
  END read_entry[15]
  PIN read_entry[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 14.928 16.254 14.952 ;
    END
  END read_entry[16]
  PIN read_entry[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 5.904 16.254 5.928 ;
    END
  END read_entry[17]
  PIN read_entry[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 5.136 16.254 5.16 ;
    END
  END read_entry[18]
  PIN read_entry[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 7.056 16.254 7.08 ;
    END
  END read_entry[19]
  PIN read_entry[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 6.288 16.254 6.312 ;
    END
  END read_entry[1]
  PIN read_entry[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 5.424 16.254 5.448 ;
    END
  END read_entry[20]
  PIN read_entry[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 4.752 16.254 4.776 ;
    END
  END read_entry[21]
  PIN read_entry[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 4.56 16.254 4.584 ;
    END
  END read_entry[22]
  PIN read_entry[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 4.848 16.254 4.872 ;
    END
  END read_entry[23]
  PIN read_entry[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 6.672 16.254 6.696 ;
    END
  END read_entry[2]
  PIN read_entry[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 5.232 16.254 5.256 ;
    END
  END read_entry[3]
  PIN read_entry[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 14.736 16.254 14.76 ;
    END
  END read_entry[4]
  PIN read_entry[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 15.792 16.254 15.816 ;
    END
  END read_entry[5]
  PIN read_entry[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 14.256 16.254 14.28 ;
    END
  END read_entry[6]
  PIN read_entry[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 15.696 16.254 15.72 ;
    END
  END read_entry[7]
  PIN read_entry[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 10.032 16.254 10.056 ;
    END
  END read_entry[8]
  PIN read_entry[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 11.952 16.254 11.976 ;
    END
  END read_entry[9]
  PIN read_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 9.264 16.254 9.288 ;
    END
  END read_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 0.72 16.254 0.744 ;
    END
  END scan_en
  PIN scan_in_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 19.632 16.254 19.656 ;
    END
  END scan_in_core
  PIN scan_in_lane
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 19.728 16.254 19.752 ;
    END
  END scan_in_lane
  PIN scan_out_core
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 16.944 16.254 16.968 ;
    END
  END scan_out_core
  PIN scan_out_lane
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 17.04 16.254 17.064 ;
    END
  END scan_out_lane
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 16.368 16.254 16.392 ;
    END
  END test_mode
  PIN underflow
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.17 6.96 16.254 6.984 ;
    END
  END underflow
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  14.172 -0.009 14.292 20.529 ;
        RECT  9.852 -0.009 9.972 20.529 ;
        RECT  5.532 -0.009 5.652 20.529 ;
        RECT  1.212 -0.009 1.332 20.529 ;
      LAYER M2 ;
        RECT  16.236 20.241 16.254 20.259 ;
        RECT  0 20.241 0.018 20.259 ;
        RECT  16.236 19.701 16.254 19.719 ;
        RECT  0 19.701 0.018 19.719 ;
        RECT  16.236 19.161 16.254 19.179 ;
        RECT  0 19.161 0.018 19.179 ;
        RECT  16.236 18.621 16.254 18.639 ;
        RECT  0 18.621 0.018 18.639 ;
        RECT  16.236 18.081 16.254 18.099 ;
        RECT  0 18.081 0.018 18.099 ;
        RECT  16.236 17.541 16.254 17.559 ;
        RECT  0 17.541 0.018 17.559 ;
        RECT  16.236 17.001 16.254 17.019 ;
        RECT  0 17.001 0.018 17.019 ;
        RECT  16.236 16.461 16.254 16.479 ;
        RECT  0 16.461 0.018 16.479 ;
        RECT  16.236 15.921 16.254 15.939 ;
        RECT  0 15.921 0.018 15.939 ;
        RECT  16.236 15.381 16.254 15.399 ;
        RECT  0 15.381 0.018 15.399 ;
        RECT  16.236 14.841 16.254 14.859 ;
        RECT  0 14.841 0.018 14.859 ;
        RECT  16.236 14.301 16.254 14.319 ;
        RECT  0 14.301 0.018 14.319 ;
        RECT  16.236 13.761 16.254 13.779 ;
        RECT  0 13.761 0.018 13.779 ;
        RECT  16.236 13.221 16.254 13.239 ;
        RECT  0 13.221 0.018 13.239 ;
        RECT  16.236 12.681 16.254 12.699 ;
        RECT  0 12.681 0.018 12.699 ;
        RECT  16.236 12.141 16.254 12.159 ;
        RECT  0 12.141 0.018 12.159 ;
        RECT  16.236 11.601 16.254 11.619 ;
        RECT  0 11.601 0.018 11.619 ;
        RECT  16.236 11.061 16.254 11.079 ;
        RECT  0 11.061 0.018 11.079 ;
        RECT  16.236 10.521 16.254 10.539 ;
        RECT  0 10.521 0.018 10.539 ;
        RECT  16.236 9.981 16.254 9.999 ;
        RECT  0 9.981 0.018 9.999 ;
        RECT  16.236 9.441 16.254 9.459 ;
        RECT  0 9.441 0.018 9.459 ;
        RECT  16.236 8.901 16.254 8.919 ;
        RECT  0 8.901 0.018 8.919 ;
        RECT  16.236 8.361 16.254 8.379 ;
        RECT  0 8.361 0.018 8.379 ;
        RECT  16.236 7.821 16.254 7.839 ;
        RECT  0 7.821 0.018 7.839 ;
        RECT  16.236 7.281 16.254 7.299 ;
        RECT  0 7.281 0.018 7.299 ;
        RECT  16.236 6.741 16.254 6.759 ;
        RECT  0 6.741 0.018 6.759 ;
        RECT  16.236 6.201 16.254 6.219 ;
        RECT  0 6.201 0.018 6.219 ;
        RECT  16.236 5.661 16.254 5.679 ;
        RECT  0 5.661 0.018 5.679 ;
        RECT  16.236 5.121 16.254 5.139 ;
        RECT  0 5.121 0.018 5.139 ;
        RECT  16.236 4.581 16.254 4.599 ;
        RECT  0 4.581 0.018 4.599 ;
        RECT  16.236 4.041 16.254 4.059 ;
        RECT  0 4.041 0.018 4.059 ;
        RECT  16.236 3.501 16.254 3.519 ;
        RECT  0 3.501 0.018 3.519 ;
        RECT  16.236 2.961 16.254 2.979 ;
        RECT  0 2.961 0.018 2.979 ;
        RECT  16.236 2.421 16.254 2.439 ;
        RECT  0 2.421 0.018 2.439 ;
        RECT  16.236 1.881 16.254 1.899 ;
        RECT  0 1.881 0.018 1.899 ;
        RECT  16.236 1.341 16.254 1.359 ;
        RECT  0 1.341 0.018 1.359 ;
        RECT  16.236 0.801 16.254 0.819 ;
        RECT  0 0.801 0.018 0.819 ;
        RECT  16.236 0.261 16.254 0.279 ;
        RECT  0 0.261 0.018 0.279 ;
      LAYER M1 ;
        RECT  16.236 20.241 16.254 20.259 ;
        RECT  0 20.241 0.018 20.259 ;
        RECT  16.236 19.701 16.254 19.719 ;
        RECT  0 19.701 0.018 19.719 ;
        RECT  16.236 19.161 16.254 19.179 ;
        RECT  0 19.161 0.018 19.179 ;
        RECT  16.236 18.621 16.254 18.639 ;
        RECT  0 18.621 0.018 18.639 ;
        RECT  16.236 18.081 16.254 18.099 ;
        RECT  0 18.081 0.018 18.099 ;
        RECT  16.236 17.541 16.254 17.559 ;
        RECT  0 17.541 0.018 17.559 ;
        RECT  16.236 17.001 16.254 17.019 ;
        RECT  0 17.001 0.018 17.019 ;
        RECT  16.236 16.461 16.254 16.479 ;
        RECT  0 16.461 0.018 16.479 ;
        RECT  16.236 15.921 16.254 15.939 ;
        RECT  0 15.921 0.018 15.939 ;
        RECT  16.236 15.381 16.254 15.399 ;
        RECT  0 15.381 0.018 15.399 ;
        RECT  16.236 14.841 16.254 14.859 ;
        RECT  0 14.841 0.018 14.859 ;
        RECT  16.236 14.301 16.254 14.319 ;
        RECT  0 14.301 0.018 14.319 ;
        RECT  16.236 13.761 16.254 13.779 ;
        RECT  0 13.761 0.018 13.779 ;
        RECT  16.236 13.221 16.254 13.239 ;
        RECT  0 13.221 0.018 13.239 ;
        RECT  16.236 12.681 16.254 12.699 ;
        RECT  0 12.681 0.018 12.699 ;
        RECT  16.236 12.141 16.254 12.159 ;
        RECT  0 12.141 0.018 12.159 ;
        RECT  16.236 11.601 16.254 11.619 ;
        RECT  0 11.601 0.018 11.619 ;
        RECT  16.236 11.061 16.254 11.079 ;
        RECT  0 11.061 0.018 11.079 ;
        RECT  16.236 10.521 16.254 10.539 ;
        RECT  0 10.521 0.018 10.539 ;
        RECT  16.236 9.981 16.254 9.999 ;
        RECT  0 9.981 0.018 9.999 ;
        RECT  16.236 9.441 16.254 9.459 ;
        RECT  0 9.441 0.018 9.459 ;
        RECT  16.236 8.901 16.254 8.919 ;
        RECT  0 8.901 0.018 8.919 ;
        RECT  16.236 8.361 16.254 8.379 ;
        RECT  0 8.361 0.018 8.379 ;
        RECT  16.236 7.821 16.254 7.839 ;
        RECT  0 7.821 0.018 7.839 ;
        RECT  16.236 7.281 16.254 7.299 ;
        RECT  0 7.281 0.018 7.299 ;
        RECT  16.236 6.741 16.254 6.759 ;
        RECT  0 6.741 0.018 6.759 ;
        RECT  16.236 6.201 16.254 6.219 ;
        RECT  0 6.201 0.018 6.219 ;
        RECT  16.236 5.661 16.254 5.679 ;
        RECT  0 5.661 0.018 5.679 ;
        RECT  16.236 5.121 16.254 5.139 ;
        RECT  0 5.121 0.018 5.139 ;
        RECT  16.236 4.581 16.254 4.599 ;
        RECT  0 4.581 0.018 4.599 ;
        RECT  16.236 4.041 16.254 4.059 ;
        RECT  0 4.041 0.018 4.059 ;
        RECT  16.236 3.501 16.254 3.519 ;
        RECT  0 3.501 0.018 3.519 ;
        RECT  16.236 2.961 16.254 2.979 ;
        RECT  0 2.961 0.018 2.979 ;
        RECT  16.236 2.421 16.254 2.439 ;
        RECT  0 2.421 0.018 2.439 ;
        RECT  16.236 1.881 16.254 1.899 ;
        RECT  0 1.881 0.018 1.899 ;
        RECT  16.236 1.341 16.254 1.359 ;
        RECT  0 1.341 0.018 1.359 ;
        RECT  16.236 0.801 16.254 0.819 ;
        RECT  0 0.801 0.018 0.819 ;
        RECT  16.236 0.261 16.254 0.279 ;
        RECT  0 0.261 0.018 0.279 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  13.98 -0.023 14.1 20.543 ;
        RECT  9.66 -0.023 9.78 20.543 ;
        RECT  5.34 -0.023 5.46 20.543 ;
        RECT  1.02 -0.023 1.14 20.543 ;
      LAYER M2 ;
        RECT  16.236 20.511 16.254 20.529 ;
        RECT  0 20.511 0.018 20.529 ;
        RECT  16.236 19.971 16.254 19.989 ;
        RECT  0 19.971 0.018 19.989 ;
        RECT  16.236 19.431 16.254 19.449 ;
        RECT  0 19.431 0.018 19.449 ;
        RECT  16.236 18.891 16.254 18.909 ;
        RECT  0 18.891 0.018 18.909 ;
        RECT  16.236 18.351 16.254 18.369 ;
        RECT  0 18.351 0.018 18.369 ;
        RECT  16.236 17.811 16.254 17.829 ;
        RECT  0 17.811 0.018 17.829 ;
        RECT  16.236 17.271 16.254 17.289 ;
        RECT  0 17.271 0.018 17.289 ;
        RECT  16.236 16.731 16.254 16.749 ;
        RECT  0 16.731 0.018 16.749 ;
        RECT  16.236 16.191 16.254 16.209 ;
        RECT  0 16.191 0.018 16.209 ;
        RECT  16.236 15.651 16.254 15.669 ;
        RECT  0 15.651 0.018 15.669 ;
        RECT  16.236 15.111 16.254 15.129 ;
        RECT  0 15.111 0.018 15.129 ;
        RECT  16.236 14.571 16.254 14.589 ;
        RECT  0 14.571 0.018 14.589 ;
        RECT  16.236 14.031 16.254 14.049 ;
        RECT  0 14.031 0.018 14.049 ;
        RECT  16.236 13.491 16.254 13.509 ;
        RECT  0 13.491 0.018 13.509 ;
        RECT  16.236 12.951 16.254 12.969 ;
        RECT  0 12.951 0.018 12.969 ;
        RECT  16.236 12.411 16.254 12.429 ;
        RECT  0 12.411 0.018 12.429 ;
        RECT  16.236 11.871 16.254 11.889 ;
        RECT  0 11.871 0.018 11.889 ;
        RECT  16.236 11.331 16.254 11.349 ;
        RECT  0 11.331 0.018 11.349 ;
        RECT  16.236 10.791 16.254 10.809 ;
        RECT  0 10.791 0.018 10.809 ;
        RECT  16.236 10.251 16.254 10.269 ;
        RECT  0 10.251 0.018 10.269 ;
        RECT  16.236 9.711 16.254 9.729 ;
        RECT  0 9.711 0.018 9.729 ;
        RECT  16.236 9.171 16.254 9.189 ;
        RECT  0 9.171 0.018 9.189 ;
        RECT  16.236 8.631 16.254 8.649 ;
        RECT  0 8.631 0.018 8.649 ;
        RECT  16.236 8.091 16.254 8.109 ;
        RECT  0 8.091 0.018 8.109 ;
        RECT  16.236 7.551 16.254 7.569 ;
        RECT  0 7.551 0.018 7.569 ;
        RECT  16.236 7.011 16.254 7.029 ;
        RECT  0 7.011 0.018 7.029 ;
        RECT  16.236 6.471 16.254 6.489 ;
        RECT  0 6.471 0.018 6.489 ;
        RECT  16.236 5.931 16.254 5.949 ;
        RECT  0 5.931 0.018 5.949 ;
        RECT  16.236 5.391 16.254 5.409 ;
        RECT  0 5.391 0.018 5.409 ;
        RECT  16.236 4.851 16.254 4.869 ;
        RECT  0 4.851 0.018 4.869 ;
        RECT  16.236 4.311 16.254 4.329 ;
        RECT  0 4.311 0.018 4.329 ;
        RECT  16.236 3.771 16.254 3.789 ;
        RECT  0 3.771 0.018 3.789 ;
        RECT  16.236 3.231 16.254 3.249 ;
        RECT  0 3.231 0.018 3.249 ;
        RECT  16.236 2.691 16.254 2.709 ;
        RECT  0 2.691 0.018 2.709 ;
        RECT  16.236 2.151 16.254 2.169 ;
        RECT  0 2.151 0.018 2.169 ;
        RECT  16.236 1.611 16.254 1.629 ;
        RECT  0 1.611 0.018 1.629 ;
        RECT  16.236 1.071 16.254 1.089 ;
        RECT  0 1.071 0.018 1.089 ;
        RECT  16.236 0.531 16.254 0.549 ;
        RECT  0 0.531 0.018 0.549 ;
        RECT  16.236 -0.009 16.254 0.009 ;
        RECT  0 -0.009 0.018 0.009 ;
      LAYER M1 ;
        RECT  16.236 20.511 16.254 20.529 ;
        RECT  0 20.511 0.018 20.529 ;
        RECT  16.236 19.971 16.254 19.989 ;
        RECT  0 19.971 0.018 19.989 ;
        RECT  16.236 19.431 16.254 19.449 ;
        RECT  0 19.431 0.018 19.449 ;
        RECT  16.236 18.891 16.254 18.909 ;
        RECT  0 18.891 0.018 18.909 ;
        RECT  16.236 18.351 16.254 18.369 ;
        RECT  0 18.351 0.018 18.369 ;
        RECT  16.236 17.811 16.254 17.829 ;
        RECT  0 17.811 0.018 17.829 ;
        RECT  16.236 17.271 16.254 17.289 ;
        RECT  0 17.271 0.018 17.289 ;
        RECT  16.236 16.731 16.254 16.749 ;
        RECT  0 16.731 0.018 16.749 ;
        RECT  16.236 16.191 16.254 16.209 ;
        RECT  0 16.191 0.018 16.209 ;
        RECT  16.236 15.651 16.254 15.669 ;
        RECT  0 15.651 0.018 15.669 ;
        RECT  16.236 15.111 16.254 15.129 ;
        RECT  0 15.111 0.018 15.129 ;
        RECT  16.236 14.571 16.254 14.589 ;
        RECT  0 14.571 0.018 14.589 ;
        RECT  16.236 14.031 16.254 14.049 ;
        RECT  0 14.031 0.018 14.049 ;
        RECT  16.236 13.491 16.254 13.509 ;
        RECT  0 13.491 0.018 13.509 ;
        RECT  16.236 12.951 16.254 12.969 ;
        RECT  0 12.951 0.018 12.969 ;
        RECT  16.236 12.411 16.254 12.429 ;
        RECT  0 12.411 0.018 12.429 ;
        RECT  16.236 11.871 16.254 11.889 ;
        RECT  0 11.871 0.018 11.889 ;
        RECT  16.236 11.331 16.254 11.349 ;
        RECT  0 11.331 0.018 11.349 ;
        RECT  16.236 10.791 16.254 10.809 ;
        RECT  0 10.791 0.018 10.809 ;
        RECT  16.236 10.251 16.254 10.269 ;
        RECT  0 10.251 0.018 10.269 ;
        RECT  16.236 9.711 16.254 9.729 ;
        RECT  0 9.711 0.018 9.729 ;
        RECT  16.236 9.171 16.254 9.189 ;
        RECT  0 9.171 0.018 9.189 ;
        RECT  16.236 8.631 16.254 8.649 ;
        RECT  0 8.631 0.018 8.649 ;
        RECT  16.236 8.091 16.254 8.109 ;
        RECT  0 8.091 0.018 8.109 ;
        RECT  16.236 7.551 16.254 7.569 ;
        RECT  0 7.551 0.018 7.569 ;
        RECT  16.236 7.011 16.254 7.029 ;
        RECT  0 7.011 0.018 7.029 ;
        RECT  16.236 6.471 16.254 6.489 ;
        RECT  0 6.471 0.018 6.489 ;
        RECT  16.236 5.931 16.254 5.949 ;
        RECT  0 5.931 0.018 5.949 ;
        RECT  16.236 5.391 16.254 5.409 ;
        RECT  0 5.391 0.018 5.409 ;
        RECT  16.236 4.851 16.254 4.869 ;
        RECT  0 4.851 0.018 4.869 ;
        RECT  16.236 4.311 16.254 4.329 ;
        RECT  0 4.311 0.018 4.329 ;
        RECT  16.236 3.771 16.254 3.789 ;
        RECT  0 3.771 0.018 3.789 ;
        RECT  16.236 3.231 16.254 3.249 ;
        RECT  0 3.231 0.018 3.249 ;
        RECT  16.236 2.691 16.254 2.709 ;
        RECT  0 2.691 0.018 2.709 ;
        RECT  16.236 2.151 16.254 2.169 ;
        RECT  0 2.151 0.018 2.169 ;
        RECT  16.236 1.611 16.254 1.629 ;
        RECT  0 1.611 0.018 1.629 ;
        RECT  16.236 1.071 16.254 1.089 ;
        RECT  0 1.071 0.018 1.089 ;
        RECT  16.236 0.531 16.254 0.549 ;
        RECT  0 0.531 0.018 0.549 ;
        RECT  16.236 -0.009 16.254 0.009 ;
        RECT  0 -0.009 0.018 0.009 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 -0.023 16.254 20.543 ;
    LAYER LVTP ;
     RECT  0 -0.023 16.254 20.543 ;
    LAYER RVTN ;
     RECT  0 -0.023 16.254 20.543 ;
    LAYER RVTP ;
     RECT  0 -0.023 16.254 20.543 ;
    LAYER M1 ;
     RECT  0 -0.023 16.254 20.543 ;
    LAYER M2 ;
     RECT  0 -0.023 16.254 20.543 ;
    LAYER M3 ;
     RECT  0 -0.023 16.254 20.543 ;
    LAYER M4 ;
     RECT  0 -0.023 16.254 20.543 ;
    LAYER M5 ;
     RECT  0 -0.023 16.254 20.543 ;
  END
END lane_receiver
END LIBRARY
