set lane_window 10.0
