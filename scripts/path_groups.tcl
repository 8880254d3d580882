# Path groups of the timing record

set path_groups {
  "every path" {}
  "pass control stage_pass_q[3] to lane products" {-from [named {u_pass_control.stage_pass_q[3]}] -to [named u_chip_lane.product_]}
  "single-port memory reads" {-through [macro_outputs RM_IHPSG13_1P_512x64_c2_bm_bist]}
  "two-port memory reads, live-tap loop" {-through [macro_outputs RM_IHPSG13_2P_256x32_c2_bm_bist]}
  "broadcast into the partitions" {-through [partition_pins input broadcast_*]}
  "top into the partitions" {-through [partition_pins input {sample_* seed_* broadcast_* command_* tap_stop cfg_*}]}
  "partitions to the top" {-through [partition_pins output {tap_data* tap_valid tap_last status_*}]}
}
