set utilization 0.62
set margin 1.08
