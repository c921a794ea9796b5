# Lane pin-group budgets
# Spine share of each path across the lane boundary, in ps on clk from the lane's mean
# clock arrival: input and output delay, each as {minimum maximum}. Scan shift takes the
# functional minimum and 3,000 ps as maximum unless a group gives its own shift values.
# A group without ports in one direction gives {} there. The derivation and the measured
# shares are in the specification, section Port budgets of the lane pin groups.
set lane_pin_groups {
  returns {
    ports {ret_valid ret_data[*] ret_tag[*] ret_ready}
    input {30 660}
    output {-15 480}
  }
  metadata {
    ports {meta_write meta_slot[*] meta_index[*] meta_qid meta_coarse[*] meta_release}
    input {25 480}
    output {-20 410}
  }
  table_load {
    ports {table_write table_select[*] table_row[*] table_data[*]}
    input {25 270}
    output {}
  }
  live_queries {
    ports {live_slot0[*] live_slot1[*] live_threshold0[*] live_threshold1[*] hold}
    input {30 290}
    output {}
  }
  results {
    ports {done_valid done_survive done_qid done_index[*] done_distance[*] error_digit error_tag}
    input {}
    output {-25 650}
  }
  reset_test {
    ports {reset_in test_mode scan_en scan_in[*] scan_out[*]}
    input {30 620}
    output {0 400}
    shift_output {90 3850}
  }
}
