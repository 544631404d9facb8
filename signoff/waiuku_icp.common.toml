[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis; the RTL ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["pt_data[49]", "pt_data[50]", "pt_data[51]", "pt_data[52]", "pt_data[53]", "pt_data[54]", "pt_data[55]",
         "pt_data[56]", "pt_data[57]", "pt_data[58]", "pt_data[59]", "pt_data[60]", "pt_data[61]", "pt_data[62]",
         "pt_data[63]"]
reason = "bits 63 to 49 of a point are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes BUSY as IDLE and SEQ as NONSEQ, so only HTRANS[1] decides whether a transfer starts"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "each reset port enters a two-flop synchronizer on its own domain's ungated clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.request", "u_ctrl.acknowledge", "u_fab_to_core.commit_request", "u_fab_to_core.commit_acknowledge",
        "u_fab_to_core.directory_request", "u_fab_to_core.directory_acknowledge", "u_status.request",
        "u_status.acknowledge", "u_reset_core.reset_copy", "u_reset_fab.reset_copy"]
reason = "four-phase request and acknowledge levels, and each domain's registered reset, enter two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fab_to_core.commit_transfer", "u_fab_to_core.directory_transfer", "u_fab_to_core.dir_read_result",
        "u_ctrl.transfer", "u_status.snapshot"]
reason = "transfer registers hold still from request to acknowledge, and the receiving side loads them only on its synchronized request"

# AHB-LITE ERROR ACROSS A FABRIC RESET
[[extra_bench]]
top = "ahb_error_reset_tb"
files = ["tb/ahb_error_reset_tb.sv"]

# STATUS EVENTS ACROSS A CORE RESET
[[extra_bench]]
top = "status_reset_tb"
files = ["tb/status_reset_tb.sv"]
