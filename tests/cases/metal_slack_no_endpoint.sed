# expect: no a_operation endpoint of unit 0
/u_event_unit_0\.u_counter_engine\.a_operation\[[0-9]\]\$[^\/]*\/D	/d
