# laypnr: in the ECO, buffer the nets of ports under case analysis as well
set repair_design_args {-case_ports}
