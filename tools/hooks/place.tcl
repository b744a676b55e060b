# laypnr: buffer scan_en and the other ports under case analysis too, since
# the functional constraints hold them constant and repair would else leave
# their thousands of loads on one net
set repair_design_args {-case_ports}
