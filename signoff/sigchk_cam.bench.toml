# Bench settings of the partition sign-off
