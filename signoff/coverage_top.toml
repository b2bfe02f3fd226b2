[[coverage.exclude]]
module = "bank_link"
text = ["default: begin"]
reason = "link_state is reset to LINK_IDLE and only ever loaded with the six LINK_ codes, so the 3-bit register never holds 6 or 7"
