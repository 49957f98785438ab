# the top's tree builder: leaves at a 25 ps slew, skew bounded, built without looking at the data paths
export CTS_ARGS = -buf_list "$(CTS_BUF_LIST)" -max_skew 40 -max_slew 25 -no_timing
