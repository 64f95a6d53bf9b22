# Top-level flow settings that break the floorplan targets, for the negative
# test of scripts/check_floorplan.py in CI
include flow/aldeburgh_corr/config.mk

export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 1
export MAX_ROUTING_LAYER = M9
export SCAN_CHAINS = core_clk core_clk lane0_rclk lane1_rclk lane2_rclk ring_clk
export DIE_AREA = 0 0 250 200
