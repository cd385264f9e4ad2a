test-config.log	stub disable register, set with card 5: status 0 reads 00050000, stub disable 0 card 5, expected stub disable 1 card 5
test-config.log	remote flow, remote miss: way 0 of set [0-9]* holds [0-9a-f]*, expected no entry
test-config.log	remote flow, remote miss: .* kind 1 hit 1 stale 0 role 1 .*, expected kind 1 hit 0 stale 0 role 1
test-core_reset.log	core reset, bit set: status 0 reads [0-9a-f]*, stub disable 0 card 3, expected stub disable 1 card 3
test-core_reset.log	descriptor [0-9]*: seen .* kind 1 hit 1 stale 0 role 1 .* expected .* kind 1 hit 0 stale 0 role 1
