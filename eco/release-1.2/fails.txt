test-stale.log	seen .* hit 0 stale 0 .* expected .* hit 0 stale 1 
test-moved.log	seen .* hit 1 stale 0 role . moved 0 .* expected .* hit 1 stale 0 role . moved 1 
