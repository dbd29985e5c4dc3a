# A utilization target that no partition outline of the plan meets, for the partition check's own failing run.
CHECK_PART_UTILIZATION = 50
CHECK_PART_TOLERANCE = 1.5
