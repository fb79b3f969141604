# deliberate bad input: port budgets against the clock edge at the port, without the reference register
s/ -reference_pin \[get_pins {[^}]*}\]//
