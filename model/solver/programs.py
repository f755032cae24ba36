# ------------------------------------------------------------------
# programs.py
# Solver blocks for P3P, Gauss-Newton refinement and output
# ------------------------------------------------------------------
"""p3p follows Lambda Twist up to the lines of its degenerate conic, with
selects in place of its branches. The sample is taken in the cyclic order
that keeps the cubic away from a triple root, each line is met with the
pencil member that is largest on it, and the chosen root is refined by
Newton steps on the three distance equations.

M. Persson and K. Nordberg, "Lambda Twist: An Accurate Fast Robust
Perspective Three Point (P3P) Solver", ECCV 2018.
"""
import re

from model.solver.builder import Block

# ------------------------------------------------------------------
# Program constants
# ------------------------------------------------------------------
Z_MIN = 1.0                 # map units; a depth at or below it is rejected
COLLINEAR_SIN2 = 1.0e-4     # squared sine of the sample's largest angle, collinear below it
COPLANAR_RAYS = 1.0e-6      # smallest accepted volume of the three unit bearings
CUBIC_STEPS = 6
CANDIDATE_FLOOR = 2.0 ** -8   # of the sum of a candidate's depths
DEPTH_STEPS = 2             # Newton steps on the three distance equations
DISTANCE_TOLERANCE = 2.0 ** -13   # residual of a kept root against sqrt(a_ij) (z_i + z_j)
NO_FIT = 1.0e30             # error of a rejected candidate
TINY = 2.0 ** -100          # floor under square-root operands
PIVOT_RATIO = 1.0e-5        # Cholesky pivot against its own diagonal
PIVOT_FLOOR = 1.0e-30

ROTATION = ("r00", "r01", "r02", "r10", "r11", "r12", "r20", "r21", "r22")
TRANSLATION = ("tx", "ty", "tz")
POSE = ROTATION + TRANSLATION
NORMAL = tuple(f"h{i}{j}" for i in range(6) for j in range(i, 6))
GRADIENT = tuple(f"g{i}" for i in range(6))


# ------------------------------------------------------------------
# Arithmetic helpers
# ------------------------------------------------------------------
def recip(b, x, steps=2):
    """1/x from the seed; two steps are one third-order correction."""
    s = b.rcp_seed(x)
    e = b.fma(b.neg(x), s, b.const(1.0))
    if steps >= 2:
        return b.fma(s, b.fma(e, e, e), s)
    return b.fma(s, e, s)


def rsqrt(b, x, steps=2):
    """1/sqrt(x) from the seed; two steps are one third-order correction."""
    y = b.rsq_seed(x)
    e = b.fma(b.neg(x), b.mul(y, y), b.const(1.0))
    if steps >= 2:
        series = b.fma(e, b.const(0.375), b.const(0.5))
        return b.fma(b.mul(y, e), series, y)
    return b.fma(b.mul(y, e), b.const(0.5), y)


def floor_tiny(b, x):
    tiny = b.const(TINY)
    return b.select_lt(x, tiny, tiny, x)


def sqrt_ratio(b, p, q, steps=2):
    """sqrt(p / q) as p / sqrt(p q), for p >= 0 and q > 0."""
    return b.mul(p, rsqrt(b, floor_tiny(b, b.mul(p, q)), steps))


def larger_magnitude(b, x, y):
    ax, ay = b.abs(x), b.abs(y)
    return b.select_lt(ax, ay, ay, ax)


def dot(b, x, y):
    return b.fma(x[0], y[0], b.fma(x[1], y[1], b.mul(x[2], y[2])))


def cross(b, x, y):
    return [b.fma(x[1], y[2], b.neg(b.mul(x[2], y[1]))),
            b.fma(x[2], y[0], b.neg(b.mul(x[0], y[2]))),
            b.fma(x[0], y[1], b.neg(b.mul(x[1], y[0])))]


def sub3(b, x, y):
    return [b.sub(x[i], y[i]) for i in range(3)]


def gate(b, low, high, value, rejected):
    """value when low < high, else rejected (also for a NaN compare)."""
    return b.select_lt(low, high, value, rejected)


# ------------------------------------------------------------------
# P3P
# ------------------------------------------------------------------
PAIRS = ((0, 1), (0, 2), (1, 2))


def distance_residuals(b, image, depths, squared):
    """Differences P_i - P_j and |P_i - P_j|^2 - a_ij of the three pairs.

    P_s = z_s (u_s, v_s, 1). The differences are formed before squaring, so
    the residual keeps its precision when the points are far apart in depth
    compared with their spacing.
    """
    scaled = {s: (b.mul(image[s][0], depths[s]), b.mul(image[s][1], depths[s]))
              for s in (1, 2)}
    differences = []
    residuals = []
    for (i, j), a in zip(PAIRS, squared):
        difference = [b.fma(image[i][0], depths[i], b.neg(scaled[j][0])),
                      b.fma(image[i][1], depths[i], b.neg(scaled[j][1])),
                      b.sub(depths[i], depths[j])]
        differences.append(difference)
        residuals.append(b.fma(difference[0], difference[0],
                               b.fma(difference[1], difference[1],
                                     b.fma(difference[2], difference[2], b.neg(a)))))
    return differences, residuals


def depth_step(b, image, depths, squared):
    """One Newton step on the depths z_s of the three distance equations.

    The Jacobian is twice [[p, q, 0], [r, 0, s], [0, t, w]], with entries
    +-(P_i - P_j) . (u_s, v_s, 1) of each end. It is inverted by its adjugate, and
    the reciprocal seed is precise enough for a correction step.
    """
    differences, residuals = distance_residuals(b, image, depths, squared)

    def along(difference, s):
        return b.fma(difference[0], image[s][0], b.fma(difference[1], image[s][1], difference[2]))

    p = along(differences[0], 0)
    q = b.neg(along(differences[0], 1))
    r = along(differences[1], 0)
    s = b.neg(along(differences[1], 2))
    t = along(differences[2], 1)
    w = b.neg(along(differences[2], 2))
    f12, f13, f23 = residuals

    # adjugate of [[p, q, 0], [r, 0, s], [0, t, w]] times the residuals
    st, qw, qs = b.mul(s, t), b.mul(q, w), b.mul(q, s)
    rw, pw, ps = b.mul(r, w), b.mul(p, w), b.mul(p, s)
    rt, pt, qr = b.mul(r, t), b.mul(p, t), b.mul(q, r)
    steps = [b.fma(b.neg(st), f12, b.fma(b.neg(qw), f13, b.mul(qs, f23))),
             b.fma(b.neg(rw), f12, b.fma(pw, f13, b.mul(b.neg(ps), f23))),
             b.fma(rt, f12, b.fma(b.neg(pt), f13, b.mul(b.neg(qr), f23)))]
    determinant = b.fma(p, st, b.mul(q, rw))
    half_inverse = b.mul(b.rcp_seed(determinant), b.const(0.5))
    return [b.fma(steps[k], half_inverse, depths[k]) for k in range(3)]


def cubic_root(b, k2, k1, k0):
    """One real root of g^3 + k2 g^2 + k1 g + k0."""
    third = b.const(1.0 / 3.0)
    zero = b.const(0.0)

    # A start beyond the root on its outer side, where Newton converges
    # without overshoot. Past a stationary point t with c(t) = h, the root is
    # within sqrt(|h| / p) of t (p = c''(t) / 2), and without stationary
    # points within |h| / c'(t) of the inflection. In both it is also within
    # the cube root of |h|, bounded above by |h|^(3/8) or |h|^(5/16).
    spread = b.fma(k2, k2, b.mul(k1, b.const(-3.0)))
    root_spread = b.mul(spread, rsqrt(b, floor_tiny(b, spread), 1))
    inflection = b.mul(k2, b.neg(third))
    t1 = b.fma(root_spread, b.neg(third), inflection)
    t2 = b.fma(root_spread, third, inflection)
    h1 = b.fma(b.fma(b.add(t1, k2), t1, k1), t1, k0)
    h2 = b.fma(b.fma(b.add(t2, k2), t2, k1), t2, k0)
    h0 = b.fma(b.fma(b.add(inflection, k2), inflection, k1), inflection, k0)

    one = b.const(1.0)
    # With three real roots the right one is taken where the left lies far
    # out, since a large gamma leaves too little of D0 in the conic.
    left = b.select_lt(b.mul(b.abs(t2), b.const(16.0)), b.abs(t1),
                       b.select_lt(h2, zero, b.neg(one), h1), h1)
    stationary_base = b.select_lt(zero, left, t1, b.select_lt(h2, zero, t2, inflection))
    stationary_size = b.select_lt(zero, left, h1, b.select_lt(h2, zero, b.neg(h2), zero))
    stationary_side = b.select_lt(zero, left, one, b.neg(one))
    base = b.select_lt(spread, zero, inflection, stationary_base)
    size = floor_tiny(b, b.select_lt(spread, zero, b.abs(h0), stationary_size))
    side = b.select_lt(spread, zero, h0, stationary_side)

    linear = b.mul(size, b.rcp_seed(b.mul(spread, b.neg(third))))
    square_arg = b.mul(size, b.rcp_seed(root_spread))
    square = b.mul(square_arg, b.rsq_seed(square_arg))
    near = b.select_lt(spread, zero, linear, square)
    root2 = b.mul(size, b.rsq_seed(size))
    root4 = b.mul(root2, b.rsq_seed(root2))
    root8 = b.mul(root4, b.rsq_seed(root4))
    root16 = b.mul(root8, b.rsq_seed(root8))
    cubic = larger_magnitude(b, b.mul(root4, root8), b.mul(root4, root16))
    distance = b.select_lt(near, cubic, near, cubic)
    root = b.select_lt(zero, side, b.sub(base, distance), b.add(base, distance))

    # Newton steps on the reciprocal seed alone. Its error slows only the
    # last step, and each step is two FMA latencies shorter.
    three = b.const(3.0)
    twice_k2 = b.add(k2, k2)
    for _ in range(CUBIC_STEPS):
        power2 = b.mul(root, root)
        value = b.fma(power2, b.add(root, k2), b.fma(k1, root, k0))
        slope = b.fma(three, power2, b.fma(twice_k2, root, k1))
        root = b.fma(b.neg(value), b.rcp_seed(slope), root)
    return root


def p3p(b, candidates=None):
    """P3P on record slots 0 to 2, root chosen on slot 3.

    A list passed as candidates receives (error, depths, fourth point) of
    each of the four candidates, for inspection.
    """
    zero = b.const(0.0)
    half = b.const(0.5)
    one = b.const(1.0)
    two = b.const(2.0)
    no_fit = b.const(NO_FIT)

    raw_point = [[b.field(s, n) for n in "xyz"] for s in range(4)]
    raw_image = [[b.field(s, n) for n in "uv"] for s in range(4)]

    # Take s0 to s2 in the cyclic order that puts the longest side between
    # the second and third point. With a short side there, the cubic nears
    # a triple root and FP32 loses the degenerate conic's lines.
    e01 = sub3(b, raw_point[0], raw_point[1])
    e02 = sub3(b, raw_point[0], raw_point[2])
    e12 = sub3(b, raw_point[1], raw_point[2])
    side = [dot(b, e12, e12), dot(b, e02, e02), dot(b, e01, e01)]
    longest01 = b.select_lt(side[0], side[1], side[1], side[0])

    def pick(first, second, third):
        return b.select_lt(longest01, side[2], third,
                           b.select_lt(side[0], side[1], second, first))

    def pick3(first, second, third):
        return [pick(first[n], second[n], third[n]) for n in range(len(first))]

    point = [pick3(raw_point[0], raw_point[1], raw_point[2])] + [None, None, raw_point[3]]
    image = [pick3(raw_image[0], raw_image[1], raw_image[2]),
             pick3(raw_image[1], raw_image[2], raw_image[0]),
             pick3(raw_image[2], raw_image[0], raw_image[1]),
             raw_image[3]]
    d12 = pick3(e01, e12, [b.neg(x) for x in e02])
    d13 = pick3(e02, [b.neg(x) for x in e01], [b.neg(x) for x in e12])
    a12 = pick(side[2], side[0], side[1])
    a13 = pick(side[1], side[2], side[0])
    a23 = b.select_lt(longest01, side[2], side[2], longest01)

    # bearing norms and cosines
    norm = []
    for s in range(3):
        u, v = image[s]
        norm.append(rsqrt(b, b.fma(u, u, b.fma(v, v, one))))

    def cosine(i, j):
        raw = b.fma(image[i][0], image[j][0], b.fma(image[i][1], image[j][1], one))
        return b.mul(raw, b.mul(norm[i], norm[j]))

    c12, c13, c23 = cosine(0, 1), cosine(0, 2), cosine(1, 2)

    # Bearings in one plane through the camera (equal bearings among them)
    # leave the sample without a usable solution.
    rays = [[image[s][0], image[s][1], one] for s in range(3)]
    volume = b.mul(dot(b, rays[0], cross(b, rays[1], rays[2])),
                   b.mul(norm[0], b.mul(norm[1], norm[2])))
    rays_ok = gate(b, b.const(COPLANAR_RAYS), b.abs(volume), one, zero)

    # map-point geometry
    squared = (a12, a13, a23)
    normal = cross(b, d12, d13)
    normal_sq = dot(b, normal, normal)

    # collinear or repeated points
    collinear_bound = b.fma(b.mul(a12, b.const(COLLINEAR_SIN2)), a13, b.const(0.5))
    spread_ok = gate(b, collinear_bound, normal_sq, rays_ok, zero)

    # Scale the squared distances near 1 to keep the conic products in
    # range. Any scale s works because the depths grow by 1/sqrt(s).
    scale = b.rcp_seed(b.add(b.add(a12, a13), a23))
    depth_scale = rsqrt(b, scale)
    a12, a13, a23 = b.mul(a12, scale), b.mul(a13, scale), b.mul(a23, scale)
    norm = [b.mul(n, depth_scale) for n in norm]

    # cubic of the degenerate conic
    s12 = b.fma(b.neg(c12), c12, one)
    s13 = b.fma(b.neg(c13), c13, one)
    s23 = b.fma(b.neg(c23), c23, one)
    blob = b.fma(b.mul(c12, c23), c13, b.neg(one))
    a23_s13 = b.mul(a23, s13)
    a13_s23 = b.mul(a13, s23)
    a23_s12 = b.mul(a23, s12)
    blob_a23 = b.mul(blob, a23)
    p3 = b.mul(a13, b.sub(a23_s13, b.mul(a13, s23)))
    p2 = b.fma(b.add(blob_a23, blob_a23), a13,
               b.fma(a13_s23, b.fma(two, a12, a13),
                     b.mul(a23_s13, b.sub(a23, a12))))
    p1 = b.fma(a23_s12, b.sub(a13, a23),
               b.fma(b.neg(b.mul(a12, a12)), s23,
                     b.mul(b.mul(a12, b.const(-2.0)), b.add(blob_a23, a13_s23))))
    p0 = b.mul(a12, b.fma(a12, s23, b.neg(a23_s12)))
    inverse_p3 = recip(b, p3)
    gamma = cubic_root(b, b.mul(p2, inverse_p3), b.mul(p1, inverse_p3),
                       b.mul(p0, inverse_p3))

    # conic matrix, one eigenvalue zero
    m00 = b.fma(b.neg(a23), gamma, a23)
    m01 = b.mul(b.neg(a23), c12)
    m02 = b.mul(b.mul(a23, c13), gamma)
    m11 = b.fma(a13, gamma, b.sub(a23, a12))
    m12 = b.mul(b.neg(c23), b.fma(a13, gamma, b.neg(a12)))
    m22 = b.fma(gamma, b.sub(a13, a23), b.neg(a12))

    # the two other eigenvalues
    trace = b.add(b.add(m00, m11), m22)
    minors = b.fma(m00, b.add(m11, m22),
                   b.fma(m11, m22,
                         b.neg(b.fma(m01, m01, b.fma(m02, m02, b.mul(m12, m12))))))
    disc = b.fma(trace, trace, b.mul(minors, b.const(-4.0)))
    root_disc = b.mul(disc, rsqrt(b, floor_tiny(b, disc)))
    e_plus = b.mul(b.add(trace, root_disc), b.const(0.5))
    e_minus = b.mul(b.sub(trace, root_disc), b.const(0.5))
    e1 = b.select_lt(zero, trace, e_plus, e_minus)
    inverse_e1 = recip(b, e1)
    e2 = b.mul(minors, inverse_e1)

    # Eigenvector of e as the adjugate column of m - e I with the largest
    # diagonal entry. A fixed column loses all precision when that component
    # of the eigenvector is near zero.
    def eigenvector(e):
        d0, d1, d2 = b.sub(m00, e), b.sub(m11, e), b.sub(m22, e)

        def minor(p, q, r, t):
            return b.fma(p, q, b.neg(b.mul(r, t)))

        adj00 = minor(d1, d2, m12, m12)
        adj11 = minor(d0, d2, m02, m02)
        adj22 = minor(d0, d1, m01, m01)
        adj01 = minor(m02, m12, m01, d2)
        adj02 = minor(m01, m12, m02, d1)
        adj12 = minor(m01, m02, d0, m12)
        columns = [(adj00, adj01, adj02), (adj01, adj11, adj12), (adj02, adj12, adj22)]
        size = [b.abs(adj00), b.abs(adj11), b.abs(adj22)]
        first = [b.select_lt(size[0], size[1], columns[1][i], columns[0][i]) for i in range(3)]
        first_size = b.select_lt(size[0], size[1], size[1], size[0])
        return [b.select_lt(first_size, size[2], columns[2][i], first[i]) for i in range(3)]

    # Eigenvalues of one sign leave the conic without a real line pair. The
    # floor under their ratio only keeps the arithmetic finite, and the
    # distance check of the refined root rejects what it yields.
    v1, v2 = eigenvector(e1), eigenvector(e2)
    ratio = b.mul(b.neg(e2), b.mul(inverse_e1, dot(b, v1, v1)))
    slope = sqrt_ratio(b, floor_tiny(b, ratio), dot(b, v2, v2))

    # inverse of [d12 d13 n] and the fourth point in that frame
    inverse_normal = recip(b, normal_sq)
    rows = [[b.mul(x, inverse_normal) for x in cross(b, d13, normal)],
            [b.mul(x, inverse_normal) for x in cross(b, normal, d12)],
            [b.mul(x, inverse_normal) for x in normal]]
    offset4 = sub3(b, point[3], point[0])
    frame4 = [dot(b, row, offset4) for row in rows]

    def camera_points(depths):
        rays = []
        for s in range(3):
            u, v = image[s]
            rays.append([b.mul(u, depths[s]), b.mul(v, depths[s]), depths[s]])
        yd1 = sub3(b, rays[0], rays[1])
        yd2 = sub3(b, rays[0], rays[2])
        return rays[0], yd1, yd2, cross(b, yd1, yd2)

    # The conic matrix above is M = D0 + gamma G, with G = a13 F23 - a23 F13.
    # F_ij is the matrix of f_ij(l) = l_i^2 + l_j^2 - 2 c_ij l_i l_j, and l
    # holds the depths along the unit bearings. Each line is met with the
    # member N = G - gamma D0, which is (1 + gamma^2) G on the line. A member
    # near M nearly vanishes there and leaves its roots to rounding. G alone
    # does so for a large gamma, where it is nearly degenerate itself, and
    # D0 for a small one. N has the size of the larger of the two.
    g00 = b.neg(b.fma(a23, gamma, a23))
    g01 = b.mul(b.mul(a23, c12), gamma)
    g02 = b.mul(a23, c13)
    g11 = b.fma(b.neg(gamma), b.sub(a23, a12), a13)
    g12 = b.mul(b.neg(c23), b.fma(gamma, a12, a13))
    g22 = b.fma(gamma, a12, b.sub(a13, a23))

    def form(x, y):
        """x' N y"""
        gy = [b.fma(g00, y[0], b.fma(g01, y[1], b.mul(g02, y[2]))),
              b.fma(g01, y[0], b.fma(g11, y[1], b.mul(g12, y[2]))),
              b.fma(g02, y[0], b.fma(g12, y[1], b.mul(g22, y[2])))]
        return dot(b, x, gy)

    # A direction l of the root is scaled to its depths by
    # sqrt((a12 + a13 + a23) / (f12(l) + f13(l) + f23(l))).
    total = b.add(b.add(a12, a13), a23)

    best_error = no_fit
    best_depths = [zero, zero, zero]
    for sign in (1, -1):
        raw = [b.fma(b.neg(slope) if sign > 0 else slope, v2[i], v1[i]) for i in range(3)]

        # The plane line . l = 0 is spanned by two of the cross products of
        # the line with the unit axes: the two that hold its largest
        # component. They stay independent, and no component is divided by,
        # so a small or zero component of the line loses no candidate. The
        # eigenvectors come at any scale, so the line is first scaled to a
        # largest component near 1, which keeps the products below in range.
        size = [b.abs(x) for x in raw]
        size01 = b.select_lt(size[0], size[1], size[1], size[0])
        size12 = b.select_lt(size[1], size[2], size[2], size[1])
        inverse_size = b.rcp_seed(b.select_lt(size01, size[2], size[2], size01))
        line = [b.mul(x, inverse_size) for x in raw]
        span01 = [b.neg(line[1]), line[0], zero]
        span02 = [b.neg(line[2]), zero, line[0]]
        span12 = [zero, b.neg(line[2]), line[1]]
        first = [b.select_lt(size01, size[2], span02[i], span01[i]) for i in range(3)]
        second = [b.select_lt(size[0], size12, span12[i], span02[i]) for i in range(3)]

        # G(alpha first + beta second) = 0 gives the two directions
        # (alpha, beta) without a division, each in the form that does not
        # cancel.
        qa = form(first, first)
        qh = form(first, second)
        qc = form(second, second)
        qdisc = b.fma(qh, qh, b.neg(b.mul(qa, qc)))
        qroot = b.mul(qdisc, rsqrt(b, floor_tiny(b, qdisc)))
        far = b.neg(b.add(qh, b.select_lt(qh, zero, b.neg(qroot), qroot)))

        for alpha, beta in ((qc, far), (far, qa)):
            direction = [b.fma(alpha, first[i], b.mul(beta, second[i])) for i in range(3)]
            cross_sum = b.fma(direction[0], b.fma(c12, direction[1], b.mul(c13, direction[2])),
                              b.mul(b.mul(c23, direction[1]), direction[2]))
            half_sum = b.sub(dot(b, direction, direction), cross_sum)
            length = sqrt_ratio(b, total, b.add(half_sum, half_sum))
            # the sign that puts a root in front of the camera; its depths
            # share one sign, so the first decides
            length = b.select_lt(direction[0], zero, b.neg(length), length)
            depths = [b.mul(b.mul(length, direction[s]), norm[s]) for s in range(3)]
            ray1, yd1, yd2, yd3 = camera_points(depths)
            fourth = [b.fma(frame4[0], yd1[i],
                            b.fma(frame4[1], yd2[i], b.fma(frame4[2], yd3[i], ray1[i])))
                      for i in range(3)]
            # The error on s3 is the offset of its camera point from its
            # bearing's line, over the sum of the depths. It stays
            # meaningful where s3 lies near the camera, where the
            # candidate's rounding can move its image far.
            reach = b.add(b.add(depths[0], depths[1]), depths[2])
            offset_u = b.fma(b.neg(image[3][0]), fourth[2], fourth[0])
            offset_v = b.fma(b.neg(image[3][1]), fourth[2], fourth[1])
            error = b.mul(larger_magnitude(b, offset_u, offset_v), b.rcp_seed(reach))

            # Reject candidates behind the camera. A depth far below the
            # others carries the candidate's rounding, so the floor is a
            # fraction of their sum; the refined root must clear Z_MIN.
            floor = b.mul(reach, b.const(-CANDIDATE_FLOOR))
            for depth in depths + [fourth[2]]:
                error = gate(b, floor, depth, error, no_fit)
            error = b.select_lt(qdisc, zero, no_fit, error)

            if candidates is not None:
                candidates.append((error, depths, fourth))
            best_depths = [b.select_lt(error, best_error, depths[i], best_depths[i])
                           for i in range(3)]
            best_error = b.select_lt(error, best_error, error, best_error)

    # The depths of the root carry the rounding of the cubic and of the
    # conic, up to a few percent, so they are refined on the distance
    # equations. A candidate from a conic without a real line pair, or one
    # that Newton cannot bring onto all three equations, fails the check.
    depths = best_depths
    for _ in range(DEPTH_STEPS):
        depths = depth_step(b, image, depths, squared)
    _, residuals = distance_residuals(b, image, depths, squared)
    solved = one
    for (i, j), residual, a in zip(PAIRS, residuals, squared):
        reach = b.add(depths[i], depths[j])
        bound = b.mul(b.mul(reach, b.mul(reach, b.const(DISTANCE_TOLERANCE ** 2))), a)
        solved = gate(b, b.mul(residual, residual), bound, solved, zero)

    # fit of the refined root on s3
    ray1, yd1, yd2, yd3 = camera_points(depths)
    fourth = [b.fma(frame4[0], yd1[i], b.fma(frame4[1], yd2[i], b.fma(frame4[2], yd3[i], ray1[i])))
              for i in range(3)]
    inverse_z = recip(b, fourth[2], 1)
    fit = larger_magnitude(b, b.fma(fourth[0], inverse_z, b.neg(image[3][0])),
                           b.fma(fourth[1], inverse_z, b.neg(image[3][1])))
    for depth in depths + [fourth[2]]:
        solved = gate(b, b.const(Z_MIN), depth, solved, zero)

    # pose of the refined root
    rotation = []
    for i in range(3):
        for j in range(3):
            rotation.append(b.fma(yd1[i], rows[0][j],
                                  b.fma(yd2[i], rows[1][j], b.mul(yd3[i], rows[2][j]))))
    translation = []
    for i in range(3):
        rp = b.fma(rotation[3 * i], point[0][0],
                   b.fma(rotation[3 * i + 1], point[0][1],
                         b.mul(rotation[3 * i + 2], point[0][2])))
        translation.append(b.sub(ray1[i], rp))

    # validity
    valid = gate(b, best_error, no_fit, spread_ok, zero)
    valid = gate(b, half, solved, valid, zero)
    for value in rotation + translation + [fit]:
        valid = b.select_finite(value, valid, zero)

    # an invalid hypothesis is written as zero
    fields = [gate(b, half, valid, value, zero) for value in rotation + translation]
    for name, value in zip(ROTATION, fields[:9]):
        b.out_fixed(name, value, frac=14, width=16)
    for name, value in zip(TRANSLATION, fields[9:]):
        b.out_fixed(name, value, frac=0, width=18)
    b.out_fixed("residual", gate(b, half, valid, fit, no_fit), frac=16, width=16,
                signed=False)
    b.out_flag("valid", valid)
    return b


# ------------------------------------------------------------------
# Refinement state
# ------------------------------------------------------------------
def pose_names(prefix="pose_"):
    return tuple(prefix + name for name in POSE)


def rotation_matrix(values):
    return [values[0:3], values[3:6], values[6:9]]


def orthonormal_rows(b, rotation):
    """Gram-Schmidt on the first two rows, third row as their cross product."""
    rows = rotation_matrix(rotation)
    first = [b.mul(x, rsqrt(b, dot(b, rows[0], rows[0]))) for x in rows[0]]
    projection = b.neg(dot(b, first, rows[1]))
    second = [b.fma(projection, first[i], rows[1][i]) for i in range(3)]
    second = [b.mul(x, rsqrt(b, dot(b, second, second))) for x in second]
    return first + second + cross(b, first, second)


def gn_init(b):
    rotation = orthonormal_rows(b, [b.field_hyp(name) for name in ROTATION])
    translation = [b.field_hyp(name) for name in TRANSLATION]
    for name, value in zip(pose_names(), rotation + translation):
        b.set_state(name, value)
    b.set_state("stop", b.const(0.0))
    return b


def gn_guard(b):
    b.set_state("stop", b.const(1.0))
    return b


def gn_clear(b):
    zero = b.const(0.0)
    for name in NORMAL + GRADIENT:
        b.set_state(name, zero)
    return b


# ------------------------------------------------------------------
# Normal equations of one inlier
# ------------------------------------------------------------------
def gn_accum(b):
    zero = b.const(0.0)
    one = b.const(1.0)
    pose = [b.state(name) for name in pose_names()]
    rotation = rotation_matrix(pose[:9])
    point = [b.field(0, n) for n in "xyz"]
    u, v = b.field(0, "u"), b.field(0, "v")

    # camera point, depth kept above Z_MIN
    camera = [b.fma(rotation[i][0], point[0],
                    b.fma(rotation[i][1], point[1], b.fma(rotation[i][2], point[2], pose[9 + i])))
              for i in range(3)]
    z_min = b.const(Z_MIN)
    depth = gate(b, z_min, camera[2], camera[2], one)
    inverse_z = recip(b, depth)
    x = b.mul(camera[0], inverse_z)
    y = b.mul(camera[1], inverse_z)
    residual_x = b.sub(x, u)
    residual_y = b.sub(y, v)

    # Jacobian rows, rotation then translation
    xy = b.mul(x, y)
    size_x = [xy, b.fma(x, x, one), y, inverse_z, zero, b.mul(x, inverse_z)]
    size_y = [b.fma(y, y, one), xy, x, zero, inverse_z, b.mul(y, inverse_z)]
    negative_x = (True, False, True, False, False, True)
    negative_y = (True, False, False, False, False, True)

    # A point at or behind the camera contributes nothing: its left factors
    # are selected to zero, so the fma below adds +0. The sign is applied
    # after the select to keep it foldable into the fma.
    def signed(values, negative):
        return [b.neg(value) if flip else value for value, flip in zip(values, negative)]

    def weighted(values, negative):
        kept = [value if value == zero else gate(b, z_min, camera[2], value, zero)
                for value in values]
        return signed(kept, negative)

    row_x, row_y = signed(size_x, negative_x), signed(size_y, negative_y)
    weighted_x, weighted_y = weighted(size_x, negative_x), weighted(size_y, negative_y)

    # accumulate J^T J and J^T r
    index = 0
    for i in range(6):
        for j in range(i, 6):
            total = b.state(NORMAL[index])
            if row_x[i] != zero and row_x[j] != zero:
                total = b.fma(weighted_x[i], row_x[j], total)
            if row_y[i] != zero and row_y[j] != zero:
                total = b.fma(weighted_y[i], row_y[j], total)
            b.set_state(NORMAL[index], total)
            index += 1
    for i in range(6):
        total = b.state(GRADIENT[i])
        if row_x[i] != zero:
            total = b.fma(weighted_x[i], residual_x, total)
        if row_y[i] != zero:
            total = b.fma(weighted_y[i], residual_y, total)
        b.set_state(GRADIENT[i], total)
    return b


# ------------------------------------------------------------------
# Cholesky solve and pose update
# ------------------------------------------------------------------
def gn_solve(b):
    zero = b.const(0.0)
    one = b.const(1.0)
    half = b.const(0.5)
    normal = {}
    index = 0
    for i in range(6):
        for j in range(i, 6):
            normal[i, j] = normal[j, i] = b.state(NORMAL[index])
            index += 1
    gradient = [b.state(name) for name in GRADIENT]
    pose = [b.state(name) for name in pose_names()]
    stop = b.state("stop")

    # factor H = L L^T, keeping 1 / L_jj
    lower = {}
    inverse_pivot = []
    good = one
    for j in range(6):
        pivot = normal[j, j]
        for k in range(j):
            pivot = b.fma(b.neg(lower[j, k]), lower[j, k], pivot)
        bound = b.fma(normal[j, j], b.const(PIVOT_RATIO), b.const(PIVOT_FLOOR))
        good = gate(b, bound, pivot, good, zero)
        inverse_pivot.append(rsqrt(b, floor_tiny(b, pivot)))
        for i in range(j + 1, 6):
            total = normal[i, j]
            for k in range(j):
                total = b.fma(b.neg(lower[i, k]), lower[j, k], total)
            lower[i, j] = b.mul(total, inverse_pivot[j])

    # forward and back substitution for H delta = -g
    forward = []
    for i in range(6):
        total = b.neg(gradient[i])
        for k in range(i):
            total = b.fma(b.neg(lower[i, k]), forward[k], total)
        forward.append(b.mul(total, inverse_pivot[i]))
    delta = [None] * 6
    for i in range(5, -1, -1):
        total = forward[i]
        for k in range(i + 1, 6):
            total = b.fma(b.neg(lower[k, i]), delta[k], total)
        delta[i] = b.mul(total, inverse_pivot[i])

    # second-order exponential of the rotation step
    wx, wy, wz = delta[0:3]
    hx, hy, hz = b.mul(wx, half), b.mul(wy, half), b.mul(wz, half)
    step = [
        [b.fma(b.neg(hy), wy, b.fma(b.neg(hz), wz, one)), b.fma(hx, wy, b.neg(wz)), b.fma(hx, wz, wy)],
        [b.fma(hx, wy, wz), b.fma(b.neg(hx), wx, b.fma(b.neg(hz), wz, one)), b.fma(hy, wz, b.neg(wx))],
        [b.fma(hx, wz, b.neg(wy)), b.fma(hy, wz, wx), b.fma(b.neg(hx), wx, b.fma(b.neg(hy), wy, one))],
    ]
    rotation = rotation_matrix(pose[:9])
    turned = []
    for i in range(3):
        for j in range(3):
            turned.append(b.fma(step[i][0], rotation[0][j],
                                b.fma(step[i][1], rotation[1][j], b.mul(step[i][2], rotation[2][j]))))
    translation = [b.fma(step[i][0], pose[9],
                         b.fma(step[i][1], pose[10], b.fma(step[i][2], pose[11], delta[3 + i])))
                   for i in range(3)]
    updated = orthonormal_rows(b, turned) + translation

    # keep the last good pose
    for value in updated:
        good = b.select_finite(value, good, zero)
    good = gate(b, stop, half, good, zero)
    for name, old, new in zip(pose_names(), pose, updated):
        b.set_state(name, gate(b, half, good, new, old))
    b.set_state("stop", gate(b, half, good, zero, one))
    return b


# ------------------------------------------------------------------
# Pose output
# ------------------------------------------------------------------
def gn_finish(b):
    zero = b.const(0.0)
    one = b.const(1.0)
    half = b.const(0.5)
    pose = [b.state(name) for name in pose_names()]
    r = rotation_matrix(pose[:9])
    stop = b.state("stop")

    # Shepperd: the largest of 4 q_k^2 sets the divisor
    r00, r11, r22 = r[0][0], r[1][1], r[2][2]
    trace_w = b.add(b.add(one, r00), b.add(r11, r22))
    trace_x = b.add(b.add(one, r00), b.neg(b.add(r11, r22)))
    trace_y = b.sub(b.add(one, r11), b.add(r00, r22))
    trace_z = b.sub(b.add(one, r22), b.add(r00, r11))
    a = b.sub(r[2][1], r[1][2])
    c = b.sub(r[0][2], r[2][0])
    d = b.sub(r[1][0], r[0][1])
    e = b.add(r[0][1], r[1][0])
    f = b.add(r[0][2], r[2][0])
    g = b.add(r[1][2], r[2][1])
    cases = [(trace_w, (trace_w, a, c, d)),
             (trace_x, (a, trace_x, e, f)),
             (trace_y, (c, e, trace_y, g)),
             (trace_z, (d, f, g, trace_z))]

    def pick(first, second):
        size = b.select_lt(first[0], second[0], second[0], first[0])
        vector = tuple(b.select_lt(first[0], second[0], s, t)
                       for s, t in zip(second[1], first[1]))
        return size, vector

    largest, numerator = pick(pick(cases[0], cases[1]), pick(cases[2], cases[3]))
    scale = b.mul(rsqrt(b, floor_tiny(b, largest)), half)
    quaternion = [b.mul(x, scale) for x in numerator]

    # unit length, qw >= 0
    length = rsqrt(b, floor_tiny(b, b.fma(quaternion[0], quaternion[0],
                                          dot(b, quaternion[1:], quaternion[1:]))))
    length = b.select_lt(quaternion[0], zero, b.mul(length, b.const(-1.0)), length)
    quaternion = [b.mul(x, length) for x in quaternion]

    values = quaternion + pose[9:12]
    finite = one
    for value in values:
        finite = b.select_finite(value, finite, zero)
    for name, value in zip(("qw", "qx", "qy", "qz", "tx", "ty", "tz"), values):
        b.out_fp(name, gate(b, half, finite, value, zero))
    stopped = gate(b, half, finite, stop, one)
    b.out_flag("refined", gate(b, stopped, half, one, zero))
    b.out_flag("refine_stopped", stopped)
    return b


# ------------------------------------------------------------------
# Block table and the refinement sequence
# ------------------------------------------------------------------
BUILDERS = {
    "p3p": p3p,
    "gn_init": gn_init,
    "gn_guard": gn_guard,
    "gn_clear": gn_clear,
    "gn_accum": gn_accum,
    "gn_solve": gn_solve,
    "gn_finish": gn_finish,
}

ITERATIONS = 3
MIN_REFINE_INLIERS = 4


def build(name):
    return BUILDERS[name](Block(name)).prune()


def build_all():
    return {name: build(name) for name in BUILDERS}


def refine(blocks, hypothesis, records):
    """Refinement as the controller runs it.

    hypothesis holds the raw record fields r00 ... tz, records the raw
    fields of the listed inliers. Returns the gn_finish outputs and the
    number of iterations that ran.
    """
    state, _ = blocks["gn_init"].evaluate({"hyp": hypothesis}, {})
    if len(records) < MIN_REFINE_INLIERS:
        state, _ = blocks["gn_guard"].evaluate({}, state)
    iterations = 0
    for _ in range(ITERATIONS):
        if state["stop"] & 0x7FFFFFFF:
            break
        state, _ = blocks["gn_clear"].evaluate({}, state)
        for record in records:
            state, _ = blocks["gn_accum"].evaluate({0: record}, state)
        state, _ = blocks["gn_solve"].evaluate({}, state)
        iterations += 1
    _, outputs = blocks["gn_finish"].evaluate({}, state)
    return outputs, iterations


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------
def fma_latency(package="rtl/ransac_pkg.sv"):
    with open(package) as source:
        match = re.search(r"FMA_LATENCY\s*=\s*(\d+)", source.read())
    if match is None:
        raise ValueError(f"{package}: FMA_LATENCY not found")
    return int(match.group(1))


def main():
    latency = fma_latency()
    print(f"{'block':<10} {'fma unit':>8} {'select':>7} {'sign':>5} {'path':>5} {'cycles':>7}")
    for name, block in build_all().items():
        counts = block.counts()
        sign = counts.get("neg", 0) + counts.get("abs", 0)
        path = block.critical_path()
        cycles = block.critical_path(fma_cycles=latency, side_cycles=1)
        print(f"{name:<10} {counts['fma_unit']:>8} {counts['select']:>7} {sign:>5} "
              f"{path:>5.0f} {cycles:>7.0f}")


if __name__ == "__main__":
    main()
