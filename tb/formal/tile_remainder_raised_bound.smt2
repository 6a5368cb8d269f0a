; Remainder bound with survivor 30's quotient, which adds 2 to xh * mu before the shift. The solver looks
; for p, mu = floor(2^64 / p), x = xh * 2^30 + xl and q3 = floor((xh * mu + 2) / 2^34) with the sum past
; 68 bits, or r = x - q3 * p negative, at least 3p or past the 34 bits that stage 10 keeps. unsat means
; that the raised quotient fits its register and its remainder is held exactly.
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

; Raised q3
(assert (<= (* q 17179869184) (+ (* xh mu) 2)))
(assert (< (+ (* xh mu) 2) (* (+ q 1) 17179869184)))

; Sum past 68 bits, or r out of range or past 34 bits
(assert (let ((r (- (+ (* xh 1073741824) xl) (* q p))))
          (or (>= (+ (* xh mu) 2) 295147905179352825856)
              (< r 0) (>= r (* 3 p)) (>= r 17179869184))))

(check-sat)
