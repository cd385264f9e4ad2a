test-core_reset.log	resync number 0, expected 1
test-core_reset.log	TC-9: [0-9]* of 16 trials fail, the first (second change sent [0-9]* cycles after the release): the second change was taken before the resync answer
test-core_reset.log	resync wait, case 1 (stale hit), repetition [0-9]*, far end resends all: c0 (owner 14 epoch 231) acknowledged as applied at cycle [0-9]*, after c1 (owner 13 epoch 232) at cycle [0-9]*; [0-9]* of [0-9]* packets of the flow after c1 was applied got owner 14 (c0's owner)
test-core_reset.log	resync wait, case 1 (stale hit), repetition [0-9]*, far end leaves out acknowledged resends: c0 (owner 14 epoch 231) acknowledged as applied at cycle [0-9]*, after c1 (owner 13 epoch 232) at cycle [0-9]*; [0-9]* of [0-9]* packets of the flow after c1 was applied got owner 14 (c0's owner); the flow ends on owner 14, expected the director's card 21
test-core_reset.log	resync wait, case 1 (evicted way), repetition [0-9]*, far end resends all: c0 (owner 14 epoch 231) acknowledged as applied at cycle [0-9]*, after c1 (owner 17 epoch 232) at cycle [0-9]*; [0-9]* of [0-9]* packets of the flow after c1 was applied got owner 14 (c0's owner)
test-core_reset.log	resync wait, case 1 (evicted way), repetition [0-9]*, far end leaves out acknowledged resends: c0 (owner 14 epoch 231) acknowledged as applied at cycle [0-9]*, after c1 (owner 17 epoch 232) at cycle [0-9]*; [0-9]* of [0-9]* packets of the flow after c1 was applied got owner 14 (c0's owner); the flow ends on owner 14, expected c1's owner 17 or the director's card 21
test-core_reset.log	resync wait, case 2 (stale hit), repetition [0-9]*, far end resends all: no resync answered [0-9]* cycles after the link reset
test-core_reset.log	resync wait, case 2 (stale hit), repetition [0-9]*, far end resends all: [0-9]* of [0-9]* packets of the flow after c1 was applied got owner 14 (c0's owner)
test-core_reset.log	resync wait, case 2 (stale hit), repetition [0-9]*, far end leaves out acknowledged resends: [0-9]* of [0-9]* packets of the flow after c1 was applied got owner 14 (c0's owner)
test-core_reset.log	resync wait, case 2 (evicted way), repetition [0-9]*, far end resends all: [0-9]* of [0-9]* packets of the flow after c1 was applied got owner 14 (c0's owner)
test-core_reset.log	resync wait, case 2 (evicted way), repetition [0-9]*, far end leaves out acknowledged resends: [0-9]* of [0-9]* packets of the flow after c1 was applied got owner 14 (c0's owner)
test-core_reset.log	resync wait, answers with wrong numbers: way [0-9]* of set [0-9]* holds [0-9a-f]*, a change sent during the wait
test-core_reset.log	resync wait, answers with wrong numbers: status register 6 counts 3 after 3 resync answers and no unknown message, expected 0
test-core_reset.log	resync wait, answer to a resync before a second core reset: way [0-9]* of set [0-9]* holds [0-9a-f]*, a change sent during the wait
test-core_reset.log	resync wait, answer while the resync waits behind a full transmit FIFO: way [0-9]* of set [0-9]* holds [0-9a-f]*, a change sent during the wait
test-core_reset.log	resync wait, link reset after the resync was received: 1 resync messages after the core reset, 2 expected
test-core_reset.log	resync wait, link reset before the resync was sent: 0 resync messages after the core reset, 1 expected
