# Layout checks that end a strict run

check_run {placement power_grid clocked timed}
