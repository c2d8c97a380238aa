# Bench settings of the top sign-off
