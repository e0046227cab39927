# breaks: a declared net is never connected
net eco_case_unused
