# Limits a tenth of the plan's, which no tree across this die can meet.
set latency_limit 0.27
set skew_limit 0.06
