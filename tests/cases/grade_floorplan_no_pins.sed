# expect: no pins
/^PINS /d
