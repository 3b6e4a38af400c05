scope u_scheduler

# NEXT STATE
request_next[*]     d        u_scheduler.request[*]
issued_next[*]      d        u_scheduler.issued[*]
tag_next[*]         d        u_scheduler.tag[*]
oldest_tag_next     d        u_scheduler.oldest_tag

# PRESENT STATE
# The scan flops have QN only, so the patch reads these registers as complements.
contributors_n[*]   qn       u_scheduler.contributors[*]
free_credit_n[*]    qn       u_ingress.held[*]
request_n[*]        qn       u_scheduler.request[*]

# CLOCK
clk                 clock    u_scheduler.request[0]

# CUT POINTS
offered_n[*]        cut_qn   u_scheduler.request[*]
