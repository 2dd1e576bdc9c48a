set hierarchy_skew 20.0
