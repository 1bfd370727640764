# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "mcp_mgmt_config"
text = ["end else if (write_control) begin"]
reason = "the control group is clocked only on a CONTROL write or in reset, so outside shift mode write_control is always high when the decision is taken"
