{
  "name": "dla_pair",
  "top": "dla_pair",
  "figures": {
    "setup_slack_func_slow_1p08V_125C_ns": 0.259,
    "hold_slack_func_slow_1p08V_125C_ns": 0.2,
    "setup_slack_func_fast_1p32V_m40C_ns": 1.0,
    "hold_slack_func_fast_1p32V_m40C_ns": 0.2,
    "setup_slack_shift_slow_1p08V_125C_ns": 1.0,
    "hold_slack_shift_slow_1p08V_125C_ns": 0.2,
    "setup_slack_shift_fast_1p32V_m40C_ns": 1.0,
    "hold_slack_shift_fast_1p32V_m40C_ns": 0.2,
    "setup_slack_capture_slow_1p08V_125C_ns": 1.0,
    "hold_slack_capture_slow_1p08V_125C_ns": 0.2,
    "setup_slack_capture_fast_1p32V_m40C_ns": 1.0,
    "hold_slack_capture_fast_1p32V_m40C_ns": 0.051,
    "setup_slack_bist_slow_1p08V_125C_ns": 1.0,
    "hold_slack_bist_slow_1p08V_125C_ns": 0.2,
    "setup_slack_bist_fast_1p32V_m40C_ns": 1.0,
    "hold_slack_bist_fast_1p32V_m40C_ns": 0.2
  }
}