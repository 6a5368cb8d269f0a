; Remainder bound of the tile's Barrett reduction. The solver looks for a modulus p with its
; mu = floor(2^64 / p), a product x = xh * 2^30 + xl and q3 = floor(xh * mu / 2^34) with r = x - q3 * p
; negative or at least 3p. unsat means that 0 <= r < 3p, the range that stage 11 reduces.
(set-logic QF_NIA)
(declare-const p Int)
(declare-const mu Int)
(declare-const xh Int)
(declare-const xl Int)
(declare-const q Int)

; Modulus range and mu
(assert (< 1073741824 p))
(assert (< p 4294967296))
(assert (<= (* mu p) 18446744073709551616))
(assert (< 18446744073709551616 (* (+ mu 1) p)))

; Product x = xh * 2^30 + xl below 2^64
(assert (<= 0 xh))
(assert (< xh 17179869184))
(assert (<= 0 xl))
(assert (< xl 1073741824))

; q3
(assert (<= (* q 17179869184) (* xh mu)))
(assert (< (* xh mu) (* (+ q 1) 17179869184)))

; r out of range
(assert (let ((r (- (+ (* xh 1073741824) xl) (* q p))))
          (or (< r 0) (>= r (* 3 p)))))

(check-sat)
