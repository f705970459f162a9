# Coverage exclusions

[[coverage.exclude]]
module = "acq_control"
text = ["default:"]
reason = "the frame state register is written only with the six codes 0 to 5 and is reset to 0, so the arm for the unused codes 6 and 7 has no input that leads to it"
