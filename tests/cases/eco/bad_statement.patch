# breaks: a statement outside the five (a resize)
resize _45442_ AND4x2_ASAP7_75t_R
