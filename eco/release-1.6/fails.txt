test-link_reset.log	resent changes, case 1 (stale hit), repetition [0-9]*, far end resends all: resend of c0 (owner 25 epoch 143) acknowledged with applied 1, expected applied 0
test-link_reset.log	resent changes, case 1 (stale hit), repetition [0-9]*, far end leaves out acknowledged resends: resend of c0 (owner 25 epoch 143) acknowledged with applied 1, expected applied 0; [0-9]* of 4 packets of the flow after the resends got owner 25 (c0's owner)
test-link_reset.log	resent changes, case 2 (evicted way), repetition [0-9]*, far end resends all: resend of c0 (owner [0-9]* epoch 143) acknowledged with applied 1, expected applied 0
test-link_reset.log	resent changes, case 2 (evicted way), repetition [0-9]*, far end leaves out acknowledged resends: resend of c0 (owner [0-9]* epoch 143) acknowledged with applied 1, expected applied 0; [0-9]* of 4 packets of the flow after the resends got owner [0-9]* (c0's owner)
