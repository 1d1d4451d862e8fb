{
  "name": "dla_pair",
  "top": "dla_pair",
  "figures": {
    "setup_slack_func_slow_1p08V_125C_ns": 0.01,
    "hold_slack_func_slow_1p08V_125C_ns": 0.205367,
    "setup_slack_func_typ_1p20V_25C_ns": 2.370399,
    "hold_slack_func_typ_1p20V_25C_ns": 0.122889,
    "setup_slack_func_fast_1p32V_m40C_ns": 2.588452,
    "hold_slack_func_fast_1p32V_m40C_ns": 0.057338,
    "setup_slack_shift_slow_1p08V_125C_ns": 0.01,
    "hold_slack_shift_slow_1p08V_125C_ns": 0.20534,
    "setup_slack_shift_typ_1p20V_25C_ns": 3.755853,
    "hold_slack_shift_typ_1p20V_25C_ns": 0.122867,
    "setup_slack_shift_fast_1p32V_m40C_ns": 3.839154,
    "hold_slack_shift_fast_1p32V_m40C_ns": 0.057359,
    "setup_slack_capture_slow_1p08V_125C_ns": 0.01,
    "hold_slack_capture_slow_1p08V_125C_ns": 0.20534,
    "setup_slack_capture_typ_1p20V_25C_ns": 3.755853,
    "hold_slack_capture_typ_1p20V_25C_ns": 0.122867,
    "setup_slack_capture_fast_1p32V_m40C_ns": 3.839154,
    "hold_slack_capture_fast_1p32V_m40C_ns": 0.057359,
    "setup_slack_bist_slow_1p08V_125C_ns": 0.01,
    "hold_slack_bist_slow_1p08V_125C_ns": 0.205367,
    "setup_slack_bist_typ_1p20V_25C_ns": 2.370399,
    "hold_slack_bist_typ_1p20V_25C_ns": 0.122889,
    "setup_slack_bist_fast_1p32V_m40C_ns": 2.588452,
    "hold_slack_bist_fast_1p32V_m40C_ns": 0.057338,
    "setup_slack_ns": 0.01,
    "hold_slack_ns": 0.057338
  }
}
