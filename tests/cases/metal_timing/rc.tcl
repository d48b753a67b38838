set_wire_rc -signal -resistance 3.0E-02 -capacitance 2.0E-01
set_wire_rc -clock -resistance 5.0E-02 -capacitance 1.0E-01
