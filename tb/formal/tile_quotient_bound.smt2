; Quotient bound of the tile's Barrett reduction with 2 added to (x >> 30) * mu. The solver looks for a
; modulus p, a mu with mu * p <= 2^64, a product x = xh * 2^30 + xl and q = floor((xh * mu + 2) / 2^34)
; with q * p > x. unsat means that the raised quotient never passes floor(x / p).
(set-logic QF_NIA)
(declare-const p Int)
(declare-const mu Int)
(declare-const xh Int)
(declare-const xl Int)
(declare-const q Int)

; Modulus range and mu
(assert (< 1073741824 p))
(assert (< p 4294967296))
(assert (<= 0 mu))
(assert (<= (* mu p) 18446744073709551616))

; Product x = xh * 2^30 + xl below 2^64
(assert (<= 0 xh))
(assert (< xh 17179869184))
(assert (<= 0 xl))
(assert (< xl 1073741824))

; q no larger than the raised quotient, and q * p above x
(assert (<= (* q 17179869184) (+ (* xh mu) 2)))
(assert (> (* q p) (+ (* xh 1073741824) xl)))

(check-sat)
