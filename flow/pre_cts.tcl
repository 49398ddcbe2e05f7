# Clock wires on M5 rather than the platform's 51 ohm/um estimate
set_wire_rc -clock -layer M5
